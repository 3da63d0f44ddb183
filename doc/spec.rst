Pipit-LDPC specification
========================

Pipit-LDPC is the LDPC decoder cluster of the SSD controller's read path. One
cluster serves eight flash channels. It takes the hard and reliability bits of
quasi-cyclic LDPC codewords on a 256-bit stream, decodes each codeword in one
of its engines with a tabu bit-flipping algorithm, and returns the corrected
data with the codeword's tag and status on a 128-bit stream. A 32-bit APB3 port
sets the decoding parameters and reads status and event counters.

The design has two sign-off levels. The engine ``pipit_engine`` is hardened
once and placed ``NUM_ENGINES`` times (eight) in the cluster top ``pipit_top``.
The core clock ``clk`` runs at 800 MHz at the SS corner (0.63 V, 100 C). The
APB clock ``pclk`` runs at 100 MHz and is asynchronous to ``clk``. The ports,
registers and resets are specified in the interface specification.

Code
----

The parity-check matrix H has 20 block rows and 150 block columns of 128 by
128 circulants. A codeword has 19,200 bits, numbered ``128*j + k`` for bit
``k`` of block column ``j``. Block columns 0 to 129 carry the 16,640 data bits.

The block rows form four groups of five. Block column ``j`` meets exactly one
block row of each group ``g``, namely row ``r = 5*g + (j mod 5)``, through a
circulant with shift ``s[g][j]`` (0 to 127). Check bit ``i`` of that row
contains bit ``(i + s[g][j]) mod 128`` of the column. Every column therefore
has weight 4, and a block row recurs every fifth column.

The shift table is listed in `Shift table`_. It was drawn by a seeded search
that rejects any 4-cycle. Two columns share rows only when they are in the
same residue class modulo 5, so the code is free of 4-cycles exactly when, for
every residue class and every pair of groups ``g1 < g2``, the 30 differences
``(s[g1][j] - s[g2][j]) mod 128`` are distinct. ``make girth`` checks this
from the table.

Each group of rows sums to the whole codeword. The rank of H is 2,545, because
each residue class has three dependent rows. The cluster does not encode.
Test codewords are drawn from the null space of H by the reference model.

Decoding algorithm
------------------

The decoder works on three planes of 19,200 bits: the hard bits ``h`` and
reliability bits ``q`` from the channel, and the decisions ``d``. Each bit
also has a 2-bit tabu stamp ``t``. The syndrome ``S`` has 2,560 bits, 128 for
each block row. A codeword is decoded with the configuration that the engine
copies when the codeword's syndrome pass starts (the *codeword configuration*).

The configuration fields are the initial threshold ``T_init`` and the floor
``T_min`` (0 to 7), the flip count ``F`` (0 to 65,535), the weak and strong
weights ``w[0]`` and ``w[1]`` (0 to 3), the tabu tenure ``L`` (0 to 3) and the
iteration limit ``N`` (0 to 63).

For a 128-bit word ``x`` and a shift ``s``, the forward rotation is
``rot(x, s)[k] = x[(k - s) mod 128]`` and the inverse rotation is
``unrot(x, s)[i] = x[(i + s) mod 128]``.

Syndrome pass
~~~~~~~~~~~~~

The syndrome pass visits columns 0 to 149 in order. For column ``j`` and each
group ``g`` with row ``r``, it sets ``S[r] = S[r] xor unrot(h_j, s[g][j])``,
where ``S[r]`` starts at zero for the first visit of the row (``j < 5``). It
writes ``d_j = h_j`` and ``t_j = 0``.

Iterations
~~~~~~~~~~

Iteration ``n`` (counted from 0) visits columns 0 to 149 in order with the
threshold ``T_n``. The visit of column ``j`` computes, for each bit ``k``:

.. code-block:: text

   u[k]    = sum over g of rot(S[r_g], s[g][j])[k]          (0 to 4)
   e[k]    = u[k] + w[q_j[k]] * (d_j[k] xor h_j[k])          (0 to 7)
   cand[k] = (u[k] >= 1) and (t_j[k] == 0)
   flip[k] = cand[k] and (e[k] >= T_n)

It then updates the column and its four rows before the next column is
visited:

.. code-block:: text

   d_j[k] = d_j[k] xor flip[k]
   t_j[k] = L                if flip[k]
            t_j[k] - 1       else if t_j[k] != 0
            0                otherwise
   S[r_g] = S[r_g] xor unrot(flip, s[g][j])     for each group g

A later column therefore sees every flip of an earlier one. Note that a stamp
counts down once per visit of its column, which is once per iteration, and
that a tenure of 0 disables the tabu rule.

Thresholds
~~~~~~~~~~

``T_0 = T_init``. For ``n >= 1``, ``T_n`` is derived from the candidate
energies of a window of 150 column visits: the visits of columns 146 to 149 of
iteration ``n-2`` (when ``n >= 2``) and of columns 0 to 145 of iteration
``n-1``. The window ends four columns early because the energies of the last
columns are still in the pipeline when iteration ``n`` starts. For each level
``v`` from 1 to 7, ``C[v]`` counts the candidate bits of the window with
``e >= v``. Then

.. code-block:: text

   T_hist = the largest v in 1..7 with C[v] >= F, or 0 if there is none
   T_n    = max(T_hist, T_min)

The window of ``T_1`` holds only columns 0 to 145 of iteration 0.

Stop decision
~~~~~~~~~~~~~

The engine decides after the syndrome pass and after every iteration. With
``n`` complete iterations (0 after the syndrome pass), the outcomes are tried
in this order:

========== ========================================================== =======
outcome    condition                                                  code
========== ========================================================== =======
converged  every syndrome bit is zero                                 0
stalled    ``n >= 1`` and no bit flipped in iteration ``n-1``          1
limit      ``n == N``                                                 2
continue   otherwise, iteration ``n`` runs                            none
========== ========================================================== =======

The returned data are the decisions of block columns 0 to 129 at the stop.
The status byte is ``{n[5:0], code[1:0]}``. A codeword whose length on the
read stream was wrong is not decoded and returns code 3 (framing) with
``n = 0`` and all data bits zero.

Default configuration
~~~~~~~~~~~~~~~~~~~~~

The reset values of the configuration registers are ``T_init = 4``,
``T_min = 3``, ``F = 96``, ``w[0] = 1``, ``w[1] = 2``, ``L = 0`` and ``N = 20``.
They were chosen with the reference model (``model/tune.py``). The floor of 3
keeps the decoder from flipping the many correct bits that see two unsatisfied
checks. The tabu rule is off by default because a stamped bit that is the last
wrong bit makes the next iteration flip nothing, which ends the codeword as
stalled.

The table gives the model's results for 400 codewords at each raw bit error
rate (``model/tune.py --count 400``). The channel marks a flipped bit weak
with probability 0.7 and a correct bit with probability 0.05.

========= =============== ========= ======= =====
raw BER   mean iterations converged stalled limit
========= =============== ========= ======= =====
0.002     2.28            99.8%     0.3%    0.0%
0.003     2.96            98.5%     1.0%    0.5%
0.004     3.84            95.0%     3.3%    1.8%
0.0045    4.52            92.5%     4.3%    3.3%
0.005     5.33            88.5%     6.8%    4.8%
0.0055    6.07            84.8%     9.5%    5.8%
========= =============== ========= ======= =====

Engine
------

The engine decodes one codeword at a time and visits one column per cycle. It
holds three codewords of channel bits (one decoding and two loaded or
loading) and two codewords of decisions and stamps (one decoding and one
unloading).

========================= ====================================================
unit                      function
========================= ====================================================
loader                    writes load beats into the hard and reliability
                          planes of a free channel slot
column sequencer          phases, column and iteration counters, bank parity,
                          addresses, stop decision
syndrome rotators         a forward and an inverse 128-bit rotator for each
                          row group
metric lanes              128 lanes with unsatisfied count, weighted term,
                          threshold compare, tabu check and stamp update
histogram and threshold   cumulative candidate counts, next threshold, and
                          replicated threshold registers next to the lanes
unloader                  reads the decisions of a finished codeword into an
                          output FIFO and sends them on the ``ul_`` port
memories                  eight 256x128 single-port macros and twenty 64x64
                          one-read one-write macros behind wrapper modules
========================= ====================================================

Memories
~~~~~~~~

The memories form an even and an odd column bank. Each bank has five planes:
hard bits, reliability bits, decisions, stamp bit 0 and stamp bit 1. Block
column ``j`` lives in bank ``j mod 2`` at word ``75 * slot + j / 2``. The
hard and reliability planes hold channel slots 0 to 2 (words 0 to 224). The
decision and stamp planes hold decision slots 0 and 1 (words 0 to 149).

The hard, reliability and stamp planes are ``fakeram_256x128`` macros, one
per plane and bank. The decision plane of a bank is six ``fakeregfile_64x64``
macros, three blocks of 64 words (word bits 7 and 6 select the block), each
block a macro for bits 0 to 63 and one for bits 64 to 127. It has a read port
beside its write port, because the unloader must read one finished codeword
while the decoder reads and writes the next. A single-port plane has two
accesses in every two cycles, and a decoder that flips in every column uses
both, so an unload would wait for iterations with few flips. The read data of
a bank comes from the block that was read last. This departs from the memory
plan of the statement of work, which gives each engine ten 256x128
single-port and eight 64x64 macros (18, against 28 here), and costs 5.6 mW
of macro power an engine at its figures of 2.0 and 0.8 mW a macro.

Eight more ``fakeregfile_64x64`` macros hold the syndrome. Group ``g`` has two,
one for bits 0 to 63 and one for bits 64 to 127 of its rows, and row
``5*g + m`` is word ``m``. Words 5 to 63 are unused, because this is the
smallest one-read one-write macro of the kit.

The decoder reads a bank only in cycles whose parity equals the bank, and
writes it only in the other cycles. The parity comes from a free-running toggle that
reset clears. The decoder visits column ``j`` in a cycle of parity
``j mod 2``, and 150 is even, so iterations follow each other without a gap.

* The loader writes the channel planes in the write cycles of the beat's bank.
  A beat that arrives in a read cycle of its bank is held for one cycle in a
  holding register, so the load port never stalls.
* Decision and stamp write-back has a latency of five cycles, which is odd, so
  it also falls in a write cycle. The stamp planes are written on every visit.
  The decision plane is written for every column of a syndrome pass and, in
  iterations, only for a column with at least one flip.
* The unloader reads the decision plane of the finished codeword in every
  cycle in which the decoder does not read that bank's decisions, which
  includes every write cycle. Its reads follow the columns in order, so after
  the first it reads one column a cycle, whatever the decoder flips.

Column pipeline
~~~~~~~~~~~~~~~

==================== ======== ===============================================
stage                cycle    work
==================== ======== ===============================================
issue                0        addresses to the column's bank and to the four
                              syndrome rows
read                 1        macro outputs, first rotator levels
rotate               2        rest of the forward rotation, lane inputs
decide               3        energy, compare, tabu, flip, stamp, histogram
                              input
syndrome write       4        flips rotated back, rows written at the end of
                              the cycle
decision write       5        decisions and stamps written to the bank
==================== ======== ===============================================

Column ``j`` writes its rows at the end of its cycle 4. Column ``j+5`` reads
them with the address taken at the end of its cycle 0, which is the end of
column ``j``'s cycle 5. The loop therefore closes in five cycles with the
macro read included, and no read and write of one syndrome word fall on the
same edge. The syndrome pass ignores the read data of the first five columns,
so the syndrome needs no clearing.

The histogram counts the candidate energies of the decide stage. Its window
for iteration ``n`` closes with column 145 of iteration ``n-1`` and leaves
five cycles to finish the counts, compare them with ``F``, pick the
threshold, and load the replicated threshold registers before column 0 of
iteration ``n`` reaches its decide stage.

The stop decision is taken in the cycle after the syndrome write of column
149. It uses per-row zero flags registered with each syndrome write and the
iteration's flip flag registered after column 149's decide stage. When the
engine stops, the syndrome, decision and stamp write enables of the columns in
flight (columns 0 to 4 of the next iteration) are gated in that cycle. Column
149's own decision write is not gated.

A codeword takes 150 cycles of syndrome pass, 150 cycles per iteration and six
cycles at its stop. The engine starts the next loaded codeword's syndrome pass
at the next even cycle after the stop, provided that its decision slot has
been unloaded.

Top
---

======================= ======================================================
unit                    function
======================= ======================================================
read port               input register at the ``rd_`` pins, beat count,
                        framing and ready prediction
dispatcher              three credits for each engine, picks an engine at the
                        first beat of a codeword
distribution            valid-only pipeline of the beat, tag, engine select
                        and configuration, with a register at the foot of
                        each channel and one at each engine pair
collector               a queue of engine numbers in finish order, unload
                        tokens to the head engine, pair and channel registers
                        on the way back, an output queue and the output
                        register at the ``out_`` pins
APB and registers       APB3 slave on ``pclk``, configuration registers,
                        status, events and counters
crossings               configuration transfer to the core, status transfer to
                        APB, event clear back to the core
resets                  a synchronizer for each reset in each domain, and a
                        pipelined reset tree to the engines
======================= ======================================================

Framing
~~~~~~~

Codewords are framed on ``rd_last``. A codeword ends with the beat that has
``rd_last`` set, or with its 150th beat if that beat has no ``rd_last``. The
beat after the end is column 0 of the next codeword. A codeword that ended
with fewer than 150 beats, or whose 150th beat had no ``rd_last``, is returned
with framing status. In the second case the beats up to and including the next
``rd_last`` are accepted and dropped. A source that was interrupted by a core
reset therefore loses at most the interrupted codeword, which comes back with
framing status if its remaining beats are sent.

Dispatch and return
~~~~~~~~~~~~~~~~~~~

Each engine has three credits, one for each channel slot. The dispatcher
chooses an engine at the first beat of a codeword, the lowest-numbered among
those with the most credits. A credit returns when the engine's codeword ends
its decoding. The read port has no skid buffer. It lowers ``rd_ready`` at the
first beat of a codeword while no engine has a credit, and for one cycle after
a codeword of one beat, so a beat that is accepted never waits and the stream
needs no buffer beyond the pin register.

Codewords are returned whole, each as 130 beats, in the order in which they
finished decoding. Codewords that finish in the same cycle go in engine order.
The order between codewords is otherwise free, and the tag identifies them.

Top pipeline
~~~~~~~~~~~~

An engine's port group can lie about 500 um from the ``rd_`` and ``out_``
pins, which is more than one cycle of wire at the slow corner. The top
therefore registers every stream where the engines of a pair meet and once
for each pin channel. The load stream's channel register stands at the foot
of the channel, in the south channel, and the unload stream's at its head, in
the row channel for A and in the collector strip for B and C, so that neither
stream runs the length of a channel twice. The pairs and channels follow the floorplan.

======= ============== ======================== ========================== =======
pair    engines        load registers           unload registers           channel
======= ============== ======================== ========================== =======
0       0, 2           south end of A           head of lower A            A
1       1, 3           row boundary in A        north end of upper A       A
2       4, 6           south end of B           head of lower B            B
3       5              row boundary in B        north end of upper B       B
4       7              south end of C           head of C                  C
======= ============== ======================== ========================== =======

A load beat and the configuration take the read port's register, the
channel register and the pair register, and reach every engine in the same
cycle. Credits return through three registers to the dispatcher.

The collector cannot close a ready-valid loop over that distance. It grants
the engine at the head of the finish queue with a start pulse and then one
token for each free place in an eight-beat output queue. Tokens reach the
engine's port two cycles after they are sent and form ``ul_ready``. A beat
taken at the port passes the pair, channel and merge registers into the
queue three cycles later. A token that finds no beat comes back on a delay
line of the same five cycles, so the queue cannot overflow. The port closes
after the last beat of the codeword, and the grant moves on when that beat
reaches the merge register, so tokens still on their way find the port
closed. Each change of engine costs at most eight output cycles (six in
the testbench, also while the engine iterates on its next codeword), and
the output then needs about 138 of every 150 cycles at the full input
rate.
Completion pulses take three registers to the finish queue, the same for
every engine, so the order of finishes is kept.

Throughput
~~~~~~~~~~

The input accepts one beat per cycle, one codeword every 150 cycles. An engine
needs ``150 * (1 + I) + 6`` cycles for a codeword of ``I`` iterations, so
eight engines keep up while the mean iteration count stays below
``(8 * 150 - 6) / 150 - 1 = 6.96``, and six below 4.96. These are figures
for a steady load: a stretch of codewords whose own mean is higher can take
all 24 credits (18 with six engines) and stall the input, although the mean
of the whole stream is below the figure. The output needs 130 of every 150
cycles at that rate. Both hold while unloads overlap
iterations, because the unloader reads the decision plane through a port of
its own (section Memories). The testbench's sustained workload, 150
codewords at 6.67 mean iterations with a flip in every column of every
iteration, takes 150.0 input cycles per codeword in steady state on eight
engines, with no input stall (run record Sustained throughput). The
project's six-engine check (``make bench-six``) sends the same words at a
limit of 5, 150 codewords at 4.77 mean iterations, and takes 150.0 input
cycles per codeword in steady state.

Clocks, resets and crossings
----------------------------

The modes are ``func`` and ``shift``. In ``func``, ``clk`` runs at 1.25 ns and
``pclk`` at 10 ns, asynchronous to each other. In ``shift``, both run at 10 ns
with ``scan_en`` high. Setup uncertainty is 40 ps on ``clk`` and 300 ps on
``pclk``, and hold uncertainty is 10 ps on both.

ASAP7's scan flops have no asynchronous reset, so every flop uses a
synchronous reset from its own domain's synchronizer. The synchronized reset
is ORed into every clock-gate enable, so gated registers reset too. Each
domain synchronizes both resets: its own, which resets it, and the other
domain's, which abandons the handshakes of its side of each crossing.

The crossings use two schemes. Reset flags and handshake toggles pass through
two-flop synchronizers. The configuration, status and clear words are
qualified transfers, whose data is held in the sending domain until the
synchronized toggle has been acknowledged. Every crossing path has
``set_max_delay -ignore_clock_latency`` of one core period and
``set_false_path -hold``.

The end of either reset starts a transfer of the whole configuration from the
APB registers to the core, so both sides agree again after a reset of one
domain. The core accepts no codeword until it holds a configuration.

Floorplan
---------

Engine
~~~~~~

The engine is a rectangle with its pins on its west long edge in its own
frame. It is placed mirrored but never rotated.

The eight single-port bank macros (16.72 by 84 um) and twenty 1R1W macros
(8.36 by 28 um), twelve for the decision planes and eight for the syndrome,
take 15,918 um2. The cells that enter placement, scan flops, taps and the 3%
spare allowance included, were estimated at 5,772 um2 (5,883 um2 placed in
E22, taps included), so a starting utilization
of 46% needs a core of ``15,918 + 5,772 / 0.46 = 28,466`` um2. The top's box
fixes the proportions (see below), which gives a core of 138.672 by 205.2 um
inside a 2.16 um margin, 1.48 to 1.

The two banks of each single-port plane stand side by side at one height,
the even bank mirrored and the odd bank unmirrored, so that their pin edges
face one channel. The bank multiplexer and read register of every plane bit,
and every write-data net that both banks share, then lie in that channel at
the height of the bit's pins. The stamp planes, which the lanes read and
write, form the north row with channels of about 10 um and their read pins
just above the middle band. The decision planes stand at the east end of
that row, each bank's three blocks stacked from the north edge as a
mirrored low half and an unmirrored high half facing an 8 um channel that
opens onto the band. The hard and reliability planes, which the loader
writes, form the south row east of the west strip. The syndrome macros stand
in the west strip in two rows, each of two facing pairs, with a gap between
the rows for the rotators. The upper row stands against the north row, with
5.2 um channels and a 6.8 um slot between its east end and the south row's
west bank, through which the rotators' wires reach the band. The lanes sit in the band and the pin channels.
Macros keep R0 or MY, because their pins must stay on vertical edges. The
``ld_`` pins are grouped at the south end of the pin edge, beside the planes
that the loader writes, and the control pins (configuration, clock, reset,
scan) above them at the height they had when both stream groups lay below
them. The ``ul_`` pins end 2 um below the north edge of the core, so that a
lower engine's unload bus leaves at the head of its channel in the top.

Signals use M1 to M6. The grid ends on M6 straps, which are the engine's
supply pins.

The engine's abstract obstructs M1 to M3 from its pin edge to the end of
its core, and M4 to M6 over the core alone. In the 2.16 um pin margin it
shows the engine's own M4 to M6 wires and their V3 to V5 cuts as they are,
so that the top can route beside the pins on M5 and M6 and between the pin
stubs on M4. Each pin's M4 wire along its own track in the margin belongs
to the pin's shape, so the top may land on it anywhere up to the core.
Those shapes are part of the engine's interface, and a respin must leave
them as they are. The back margin holds no engine shape and is open on
every layer.

Top
~~~

The top is an L in a 1.7 to 1 box, notched 40% of the width by 45% of the
height at the northeast corner for the buffer manager. Eight engines fill it
in five columns: the three west columns with two engines each over the full
height, and the two east columns with one engine each under the notch.
Engines are placed R0 or MY. Neighbours face a common vertical pin
channel. A row channel of 10.8 um separates the lower and upper engines of
each west column, and a south channel of 10.8 um runs along the south edge
under every column and carries the read trunk. Every channel is at most
12 um wide. The strip between the east engines and the notch holds the
collector and the output register next to the ``out_`` pins, and it joins
the row channel at the notch's west edge. Placement rows start one row above
the south edge and end one row below the north edge, so that both outer
rails lie inside the die and take vias, and they end four sites (0.216 um)
short of the notch's west edge.

The engine's outline sets the box. Five engines of width ``w`` and three
channels of width ``c`` make the width, and two engines of height ``h``, the
south channel and the row channel make the height, so
``5 w + 3 c = 1.7 (2 h + 21.6)``. At 142.992 by 209.52 um the die is
748.656 by 440.64 um and each vertical channel of the lower row is
11.232 um, on the 0.432 um grid that keeps a mirrored engine's pins on
tracks. Channel C lies between the fourth and fifth columns, and engine 7
is placed R0 facing it. The notch's west edge falls inside channel B, so
in line with the lower row the part of B above the strip would be only
8.964 um wide, while about 580 nets cross it at the notch's corner. Engines 3
and 5 therefore stand 1.728 um west of the lower row (four columns of the
grid), which makes upper A 9.504 um and upper B, up to the notch, 10.692 um.
The split follows the two cuts that every upper wire must pass: about 490
nets enter upper A at its foot, and about 580 cross upper B at the notch's
corner (design review, sections Upper row and Upper row, second split). The
strip is then
``0.55 (2 h + 21.6) - 10.8 - h``, or 22.14 um once the notch is on the row
grid.

With the engines of a column abutting, as first planned, the height was
``2 h + 10.8`` and each vertical channel 5.18 um. Such a channel holds about
240 vertical tracks after the router's reserve, against about 650 wires
where four engines' ports meet, and run T12's global route overflowed by
654,296 (runs/top_placement.rst). The row channel raises the height, and so
the width, by enough to double the vertical channels. It also gives the
lower engines' unload groups, which end at the north end of their pin edges
just below it, and the upper engines' load and control groups, which sit at
the south end of their pin edges just above it, an east-west path that does
not pass the south channel.

The read stream enters on the south edge across the foot of channel A, in
bit order, 0.432 um apart, on both sides of the lower engines' chain pins.
Channel A's copy of each beat then stays above its pin, and only channel
B's runs along the south channel. The
output leaves on the notch's west edge, from its corner up over about
16 um, on every fourth M4 and every fourth M6 track. The clocks, the
resets, APB and ``scan_en`` enter on the west edge within the south channel,
because the west edge above it faces engine 0. The lower engines' chains enter and leave on
the south edge at the foot of the channel their pins face, and the upper
engines' chains on the north edge at its head, so that no chain runs the
length of a lower channel. The top's own chains sit east of the read stream.
Each of them starts at a buffer beside its ``scan_in`` pin, ends at one
beside its ``scan_out`` pin, and enters its
stretch of flops at the end nearer the pin, and the two flops
of a synchronizer stay next to each other in one chain, so that no chain
ends on a first stage.

The registers of the stages are placed before global placement and held
there, so that the logic between them follows
(flow/pipit_top/port_registers.tcl and collector_slices.tcl):

=========================== ==================================================
registers                   place
=========================== ==================================================
pair load                   inside the channel, at the mean height of the
                            engine pins they drive (configuration, valid and
                            engine reset flops alike)
pair unload                 inside the channel, at the mean height of the
                            engine pins they read
read and channel A load     south channel over the ``rd_`` pins at channel A's
                            foot, each bit's read and stage flops in the
                            column above its pin, channel A's configuration
                            and valid flops west of them
read framing and            south channel east of the read register, beside
dispatcher                  the ``rd_valid`` and ``rd_ready`` pins: the read
                            port's beat count, framing, valid and ready flops
                            and the dispatcher's credits, which ``rd_valid``
                            reaches within the cycle
channel load, B and C       south channel, ending at the west edge of each
                            channel's foot, with the channel's configuration
                            and valid flops
channel A unload            row channel, at the head of channel A
collector                   strip, one bit slice per beat bit for channel B's
                            and C's unload registers, the merge register, the
                            queue and the output register
APB, configuration and      south channel under engine 0, beside their pins,
core events and counters    with the ``pclk`` and ``presetn`` synchronizers,
                            so that the status register's bits stay beside
                            the APB that reads them
collector outcome           row channel at x 390 um, with the core reset's
                            synchronizer and the root of the engines' reset
                            tree
engines' reset tree, pairs  each pair's flop among the engine reset flops that
                            it drives
=========================== ==================================================

A top wire can cross an engine only from north to south on M7, so every
east-west wire uses the south channel, the row channel or the collector strip.
Inside an engine's outline the top also routes in its pin margin on M4 to
M6, beside the engine's own wires there, and in its back margin, where two
engines back to back leave a strip of 4.32 um. The top obstructs M2 and M3
over every back margin, so that wires there run on M5 at about half M3's
resistance per micron, and its global route gives clock nets M4 to M7, the
layers for whose resistance the tree is built. Neither parasitics file holds
the coupling between a top wire and an engine wire in the pin margin, where
the engine's wires run at most 2.16 um from the pins.

Signals use M1 to M7, with M7 over the engines. The grid is M8 and M9, with
stacks from M9 onto the engines' M6 straps. The static drop limit of 2.5% per
rail is split as 1.0% in the engine and 1.5% at the top. SRAM power is taken
as 2.0 mW for each 256x128 macro and 0.8 mW for each 64x64 macro. The M8
and M9 straps stand every 10.8 um for each rail, and the top row under the
notch ends short of it like the rows inside it, so that no rail lies on the
notch's edge, where the straps stop.

Top clock tree
~~~~~~~~~~~~~~

The ``clk`` pin is on the west edge in the south channel, above the APB
pins. A lead-in of four BUFx24 buffers about 75 um apart carries the clock
along the south channel to x = 300 um, below the abutment of engines 2 and
4, where two trunks start. Its delay is common to every sink. The engine trunk
runs BUFx24 buffers about 100 um apart along the south channel and up the
three channels to the engines' pins. The register trunk runs beside it along
the south channel, up the lower and upper channels, and along the row
channel and the strip, with a tap every 35 to 75 um. Each register and clock
gate takes the nearest tap that it reaches without crossing an engine, and
the tree builder makes only the local trees below the taps and the gates.
Taps whose registers come early take BUFx24 buffers at their input rather
than delay cells, whose delay falls faster from the slow to the fast corner
than the trunk's. Register groups are then balanced to the median with
delay cells.

The targets follow from the engines. An engine's flops are clocked its
insertion (513 ps at SS in the E24 views) after its pin, and the top's port
registers must stand within 5% of the period (62.5 ps) of the mean arrival
at every corner. The register tree is therefore delayed at its root until
its median is the latest engine pin's arrival plus that insertion, about
900 ps at SS, and each engine pin is delayed to the median less the
insertion. Every register group is held within 10 ps of the median at the
tree stage, so that the port window keeps about 40 ps for the route and
the corners. Clock pin slew is at most 60 ps at TT.

Budgets
-------

=================== ============================ ==============================
item                engine                       top
=================== ============================ ==============================
cells, synthesized  36,061 (E22)                 15,807 with the engines as
                                                 blocks (T28)
cells, placed       38,273 (E22)                 23,209 own (T29g), 329,393
                                                 with eight E22 engines
cells, routed       45,412 (E21)                 32,248 own (T28), 277,120
                                                 logic cells in all (E21 and
                                                 T28 sign-off)
macros              28 (eight 256x128, twenty    224 inside the engines
                    64x64)
scan chains         21, at most 300 flops each   23 own, ``pclk`` flops apart
SLVT cells          at most 32%                  at most 32%
spares              3% of cell area, every cell  the same, with spare flops on
                    within 20 um                 ``clk`` and ``pclk``
static drop         1.0%                         1.5%
=================== ============================ ==============================

Shift table
-----------

.. include:: shift_table.rst
