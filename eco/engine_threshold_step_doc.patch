diff --git a/doc/interface.rst b/doc/interface.rst
index 4d1b70b..bb57a9a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -81,7 +81,8 @@ iterations.
 ========= ========== ==========================================================
 status    field      meaning
 ========= ========== ==========================================================
-[1:0]     outcome    0 converged, 1 stalled (an iteration flipped nothing),
+[1:0]     outcome    0 converged, 1 stalled (an iteration flipped nothing
+                     after two threshold steps),
                      2 iteration limit reached, 3 framing error
 [7:2]     iterations complete iterations, 0 to 63 (0 for framing errors)
 ========= ========== ==========================================================
diff --git a/doc/spec.rst b/doc/spec.rst
index 2f4cfc9..fd5617b 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -121,11 +121,20 @@ in this order:
 outcome    condition                                                  code
 ========== ========================================================== =======
 converged  every syndrome bit is zero                                 0
-stalled    ``n >= 1`` and no bit flipped in iteration ``n-1``          1
+stalled    ``n >= 1``, no bit flipped in iteration ``n-1``, and the    1
+           codeword has taken two threshold steps
 limit      ``n == N``                                                 2
+step       ``n >= 1`` and no bit flipped in iteration ``n-1``, so      none
+           iteration ``n`` runs with a lowered threshold
 continue   otherwise, iteration ``n`` runs                            none
 ========== ========================================================== =======
 
+A threshold step lowers the threshold of iteration ``n`` to
+``max(T_n - 1, 0)`` from column 2 to column 149. Columns 0 and 1 keep
+``T_n``, because their decide stage comes before the stop decision. The
+iteration after the step takes its threshold from the histogram again, and
+the step counts as a complete iteration. A codeword takes at most two steps.
+
 The returned data are the decisions of block columns 0 to 129 at the stop.
 The status byte is ``{n[5:0], code[1:0]}``. A codeword whose length on the
 read stream was wrong is not decoded and returns code 3 (framing) with
@@ -139,8 +148,8 @@ The reset values of the configuration registers are ``T_init = 4``,
 They were chosen with the reference model (``model/tune.py``). The floor of 3
 keeps the decoder from flipping the many correct bits that see two unsatisfied
 checks. The tabu rule is off by default because a stamped bit that is the last
-wrong bit makes the next iteration flip nothing, which ends the codeword as
-stalled.
+wrong bit makes the next iteration flip nothing, which costs a threshold step
+and can end the codeword as stalled.
 
 The table gives the model's results for 400 codewords at each raw bit error
 rate (``model/tune.py --count 400``). The channel marks a flipped bit weak
@@ -149,12 +158,12 @@ with probability 0.7 and a correct bit with probability 0.05.
 ========= =============== ========= ======= =====
 raw BER   mean iterations converged stalled limit
 ========= =============== ========= ======= =====
-0.002     2.28            99.8%     0.3%    0.0%
-0.003     2.96            98.5%     1.0%    0.5%
-0.004     3.84            95.0%     3.3%    1.8%
-0.0045    4.52            92.5%     4.3%    3.3%
-0.005     5.33            88.5%     6.8%    4.8%
-0.0055    6.07            84.8%     9.5%    5.8%
+0.002     2.28            100.0%    0.0%    0.0%
+0.003     2.98            99.5%     0.0%    0.5%
+0.004     3.94            97.8%     0.5%    1.8%
+0.0045    4.67            96.0%     0.7%    3.3%
+0.005     5.61            93.8%     1.0%    5.2%
+0.0055    6.47            92.0%     1.8%    6.2%
 ========= =============== ========= ======= =====
 
 Engine
@@ -170,14 +179,15 @@ unit                      function
 ========================= ====================================================
 loader                    writes load beats into the hard and reliability
                           planes of a free channel slot
-column sequencer          phases, column and iteration counters, bank parity,
-                          addresses, stop decision
+column sequencer          phases, column, iteration and step counters, bank
+                          parity, addresses, stop decision
 syndrome rotators         a forward and an inverse 128-bit rotator for each
                           row group
 metric lanes              128 lanes with unsatisfied count, weighted term,
                           threshold compare, tabu check and stamp update
-histogram and threshold   cumulative candidate counts, next threshold, and
-                          replicated threshold registers next to the lanes
+histogram and threshold   cumulative candidate counts, next threshold,
+                          threshold step, and replicated threshold registers
+                          next to the lanes
 unloader                  reads the decisions of a finished codeword into an
                           output FIFO and sends them on the ``ul_`` port
 memories                  eight 256x128 single-port macros and twenty 64x64
@@ -259,7 +269,9 @@ The stop decision is taken in the cycle after the syndrome write of column
 iteration's flip flag registered after column 149's decide stage. When the
 engine stops, the syndrome, decision and stamp write enables of the columns in
 flight (columns 0 to 4 of the next iteration) are gated in that cycle. Column
-149's own decision write is not gated.
+149's own decision write is not gated. A threshold step loads the replicated
+threshold registers at the end of that cycle, which column 2 of the next
+iteration is the first to see.
 
 A codeword takes 150 cycles of syndrome pass, 150 cycles per iteration and six
 cycles at its stop. The engine starts the next loaded codeword's syndrome pass
