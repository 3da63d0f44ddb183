Pipit-LDPC interface
====================

This is what is seen at the ports of ``pipit_top`` and ``pipit_engine``. The
decoding that links input to output is given in the specification, section
Decoding algorithm.

Top ports
---------

=============== ===== ====== ======= ==========================================
port            dir   width  clock   function
=============== ===== ====== ======= ==========================================
clk             in    1              core clock, 800 MHz
rst_n           in    1      async   core reset, active low
rd_valid        in    1      clk     read stream valid
rd_ready        out   1      clk     read stream ready
rd_data         in    256    clk     one block column: hard bits in 127:0,
                                     reliability bits in 255:128
rd_tag          in    8      clk     codeword tag, sampled on the first beat
rd_last         in    1      clk     last beat of a codeword
out_valid       out   1      clk     output stream valid
out_ready       in    1      clk     output stream ready
out_data        out   128    clk     one data column, bit k is codeword bit
                                     ``128*j + k`` of column j
out_tag         out   8      clk     codeword tag, on every beat
out_status      out   8      clk     status byte, on every beat
out_last        out   1      clk     last of 130 beats
pclk            in    1              APB clock, 100 MHz, asynchronous
presetn         in    1      async   APB reset, active low
paddr           in    12     pclk    APB address
psel            in    1      pclk    APB select
penable         in    1      pclk    APB enable
pwrite          in    1      pclk    APB write
pwdata          in    32     pclk    APB write data
prdata          out   32     pclk    APB read data
pready          out   1      pclk    APB ready
pslverr         out   1      pclk    APB error
scan_en         in    1      both    scan shift enable
scan_in         in    191    both    scan chain inputs
scan_out        out   191    both    scan chain outputs
=============== ===== ====== ======= ==========================================

Both streams follow the usual valid/ready rules. A transfer takes place in a
cycle in which valid and ready are both high. A source that raises valid holds
it and all the payload signals unchanged until the transfer. Ready may rise
and fall at any time, and the cluster never waits for ``rd_valid`` before it
raises ``rd_ready``.

The scan chains are 21 for each engine and 23 for the top's own flops. Chain
``c`` of engine ``e`` is scan bit ``23 + 21*e + c``. Chains 0 to 21 hold
``clk`` flops and chain 22 holds ``pclk`` flops. In ``func`` mode ``scan_en``
is low and ``scan_in`` is not read.

Read stream
~~~~~~~~~~~

A codeword is 150 beats, column 0 first, and its last beat has ``rd_last``
set. The tag of its first beat is kept. Framing follows the specification,
section Framing: a codeword ends at ``rd_last`` or at its 150th beat, a short
or long codeword returns framing status, and the beats of a long codeword
after its 150th are dropped up to and including the next ``rd_last``.

``rd_ready`` is low while ``rst_n`` is asserted, until the core holds a
configuration after a reset of ``rst_n``, at the first beat of a codeword
while no engine has a credit, and for one cycle after a codeword of one beat.
Beats inside a codeword and the dropped beats of a long one never wait.

Output stream
~~~~~~~~~~~~~

Each codeword returns as 130 beats, columns 0 to 129, with ``out_last`` on
the last. ``out_tag`` and ``out_status`` hold the codeword's tag and status on
every beat. The order of codewords is the order in which they finished
decoding, with ties in engine order. A source that expects the input order
must use the tag. When the cluster holds no other codeword, the first beat of
a codeword appears at most 30 ``clk`` cycles after the beat that ends it is
accepted, plus ``150 * (1 + I) + 6`` cycles if it is decoded with ``I``
iterations.

========= ========== ==========================================================
status    field      meaning
========= ========== ==========================================================
[1:0]     outcome    0 converged, 1 stalled (an iteration flipped nothing),
                     2 iteration limit reached, 3 framing error
[7:2]     iterations complete iterations, 0 to 63 (0 for framing errors)
========= ========== ==========================================================

``out_valid`` is low while ``rst_n`` is asserted and until the core holds a
configuration. A codeword in an engine when ``rst_n`` is asserted is lost.

Registers
---------

The APB3 slave has no wait states except where noted. ``paddr[1:0]`` is
ignored. Reads of unlisted addresses return zero with ``pslverr``. Writes to
unlisted addresses and to read-only registers complete with ``pslverr`` and
no effect.

======= ========== ====== ======= =============================================
address register   access reset   fields
======= ========== ====== ======= =============================================
0x000   THRESH     rw     0x34    [2:0] T_INIT, [6:4] T_MIN
0x004   FLIPS      rw     0x60    [15:0] F, minimum candidate count
0x008   WEIGHTS    rw     0x21    [1:0] W_WEAK, [5:4] W_STRONG, [9:8] TENURE
0x00c   LIMIT      rw     0x14    [5:0] ITER_LIMIT
0x010   STATUS     ro     0x0     [0] CFG_ACTIVE, [1] CORE_READY
0x014   EVENTS     w1c    0x0     [0] FAILED, [1] FRAMING
0x018   COUNT      ro     0x0     [15:0] DONE, [31:16] FAILED
======= ========== ====== ======= =============================================

Bits not listed read as zero and ignore writes.

* ``CFG_ACTIVE`` is set when the core has acknowledged a transfer of the
  current configuration and no transfer is pending.
* ``CORE_READY`` is set when the core is out of reset, holds a configuration,
  and a status word sampled after that has reached the APB side.
* ``EVENTS.FAILED`` is set when a codeword returns with outcome 1 or 2, and
  ``EVENTS.FRAMING`` when one returns with outcome 3. Writing one clears a
  flag.
* ``COUNT.DONE`` counts codewords returned, and ``COUNT.FAILED`` those with
  outcome 1, 2 or 3. Both wrap and are cleared by ``rst_n``.

A codeword counts as returned when its last beat is taken.

A read whose setup phase falls on the fourth ``pclk`` edge after ``rst_n`` is
asserted, or later while it stays asserted, returns ``CFG_ACTIVE`` and
``CORE_READY`` as zero.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A write to THRESH, FLIPS, WEIGHTS or LIMIT updates the APB copy and starts a
transfer of all four registers to the core. A write that arrives while a
transfer is pending holds ``pready`` low until that transfer is acknowledged,
for at most five ``pclk`` cycles, then takes effect and starts another. While
``rst_n`` is asserted no transfer is pending and configuration writes complete
at once. The transfer at the end of the core reset carries them.

The core uses a new configuration for every codeword whose syndrome pass
starts after the core has taken the transfer. A codeword whose first beat is
accepted after ``CFG_ACTIVE`` reads one uses it. A codeword in flight at the
change uses either the old or the new configuration, never a mixture.

Status and events
~~~~~~~~~~~~~~~~~

The core sends its event flags and counters to the APB side continuously. A
read of EVENTS or COUNT returns the last word received, which is at most 1 us
old. Until ``CORE_READY`` is set, reads of EVENTS and COUNT return zero
with ``pslverr`` and writes to EVENTS complete with ``pslverr`` and no effect.

A write to EVENTS with ``CORE_READY`` set holds ``pready`` low for at most
twelve ``pclk`` cycles, until the core has cleared the flags and a status word
sampled after the clear has reached the APB side. A read after the write
returns only flags set by codewords returned after the clear. An event in the
cycle of the clear sets its flag again.

Resets
------

Both resets are asynchronous at the pins, and each domain synchronizes both.

======== ============ ===========================================================
reset    minimum      effect
======== ============ ===========================================================
rst_n    40 ns with   Clears the core and every engine. Codewords in the cluster
         both clocks  are lost, ``rd_ready`` and ``out_valid`` fall within three
         running      ``clk`` cycles, and the counters and event flags clear. The
                      APB registers keep their values. A configuration or clear
                      in progress is abandoned, an EVENTS write that waits for it
                      completes without ``pslverr``, and the end of the reset
                      starts a configuration transfer.
presetn  40 ns with   Clears the APB registers to their reset values and the
         both clocks  APB side of each crossing. The core keeps decoding with its
         running      configuration. The end of the reset starts a transfer of
                      the reset values, which codewords whose syndrome pass
                      starts after it use.
======== ============ ===========================================================

The minimum length covers two ``pclk`` cycles for the other domain's
synchronizer and one for its handshake logic to settle, with margin. APB
requests are ignored from the third ``pclk`` edge after ``presetn`` falls until
it rises. An access whose setup phase falls on the first or second edge may
complete, and a write then has no effect. The APB side leaves reset
three ``pclk`` edges after ``presetn`` rises, so an access whose setup phase
falls on the first or second of them is held with ``pready`` low and
completes at the fourth edge. A write to THRESH, FLIPS, WEIGHTS or LIMIT
completes later, because it also waits for the transfer of the reset
values.

After both resets have ended, ``rd_ready`` rises within 100 ns, and
``CORE_READY`` and ``CFG_ACTIVE`` are set within 200 ns.

``presetn`` alone does not lower ``rd_ready`` or ``out_valid``, because the
core keeps its configuration until the transfer of the reset values replaces
it.

A source that was interrupted by ``rst_n`` may resume at any beat. The cluster
takes the next beat it accepts as column 0, so an interrupted codeword comes
back with framing status or is lost, and later codewords are framed correctly.

Engine ports
------------

Every engine port is registered inside the engine. All ports are on ``clk``.
The top's reset tree delivers ``rst_n`` synchronized, and the engine uses it
as a synchronous reset.

=============== ===== ====== =================================================
port            dir   width  function
=============== ===== ====== =================================================
clk             in    1      core clock
rst_n           in    1      synchronous reset, active low
ld_valid        in    1      load beat for this engine
ld_data         in    256    hard bits 127:0, reliability bits 255:128
ld_tag          in    8      codeword tag
ld_last         in    1      last beat of the codeword
ld_error        in    1      with ``ld_last``, the codeword has a framing error
ld_credit       out   1      one-cycle pulse, a channel slot was freed
cfg_thresh      in    7      T_MIN in 6:4, T_INIT in 2:0
cfg_flips       in    16     F
cfg_weights     in    6      TENURE in 5:4, W_STRONG in 3:2, W_WEAK in 1:0
cfg_limit       in    6      ITER_LIMIT
ul_valid        out   1      unload beat valid
ul_ready        in    1      unload beat ready
ul_data         out   128    one data column
ul_tag          out   8      codeword tag
ul_status       out   8      status byte
ul_last         out   1      last of 130 beats
ul_done         out   1      one-cycle pulse, a codeword finished decoding
scan_en         in    1      scan shift enable
scan_in         in    21     scan chain inputs
scan_out        out   21     scan chain outputs
=============== ===== ====== =================================================

The top sends a codeword to an engine only with a credit for it. The engine
starts with three credits after reset. A codeword of an error beat is written
into its slot like any other and is never decoded. Its 130 unload beats carry
zero data. ``ul_done`` pulses once for each codeword, in the order of its
``ul_`` beats, no later than its first beat.

The engine copies the ``cfg_`` ports when a codeword's syndrome pass starts.
They may change at any other time.
