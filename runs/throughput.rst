Sustained throughput
====================

The bench's sustained workload was the ``workload`` set, 48 codewords at a
raw bit error rate of 0.0046 and a mean of 4.31 iterations, well below the
load at which eight engines must still keep up (Pipit-LDPC specification,
section Throughput). The ``workload`` run now sends the ``saturated`` set back
to back, 150 codewords in all. Nineteen in every twenty are random hard and
reliability bits that run to the limit of 7 with a flip in every column of
every iteration (THRESH 0x11, FLIPS 0xffff), and one is a clean codeword, for
a mean of 6.67 iterations. The run fails above 150 input cycles per codeword
or below 6.5 mean iterations, and its FIGURE lines come from this run.

Steady state is the second half of the run. Each engine has three channel
slots, so a cluster that falls behind still accepts codewords at the full rate
until its 24 slots fill. On the current RTL the input took exactly 150 cycles
per codeword for the first 90 codewords, while a codeword's latency from its
first beat to its return grew from 1,375 to about 8,000 cycles, and about
240 cycles per codeword after that.

``stalls`` ends with a directed case. Eight copies of a random word finish,
one on each engine, with ``out_ready`` held low, and a second copy on each
engine iterates at a limit of 16 with a flip in every column when the output
opens. Each unload may lose at most eight output cycles, the cost of a change
of engine (section Top pipeline). The same case with no second copies, so
that the engines are idle, passes.

Results
-------

Both levels' bench checks fail on exactly these two runs, and the other
runs pass (top 14 of 16 items, engine 13 of 15). The run folders are
``build/signoff/tb_bench`` and ``build/signoff/tb_engine_bench`` at 7e78aea.

::

    FIGURE cycles_per_codeword 223.893
    FIGURE mean_iterations 6.673
    input stalled 5542 cycles in 150 codewords
    BENCH FAIL the input took 223.893 cycles per codeword in steady state, more than 150
    unloads beside iterations: at most 1445 idle output cycles a codeword, 1596 in eight
    BENCH FAIL unloads beside iterations left up to 1445 idle output cycles a codeword
    unloads from idle engines: at most 6 idle output cycles a codeword, 41 in eight

=============================================== ================ =====================
figure                                          before           after
=============================================== ================ =====================
cycles per codeword (sign-off's figure)         150.000          223.893, fails
mean iterations                                 4.312            6.673
input stall cycles                              0                5,542
idle output cycles, unload beside iterations    not measured     1,445, fails
idle output cycles, unload from idle engines    not measured     6
=============================================== ================ =====================

The window matters on this RTL. Over the same run, the first quarter
skipped gives 199.0 cycles per codeword and the last 50 codewords 249.2. A
set decoded with THRESH 0x22, whose random words flip in most columns but not
every one, gave 173.9 with the first quarter skipped and 185.9 over the
second half.

Sign-off records no figure from a bench that fails, so while these runs
fail ``report.json`` has no ``bench_cycles_per_codeword`` or
``bench_mean_iterations``, and the goals check reports that the run measured
neither (``build/signoff/tb_goals``). The numbers are in the ``workload``
run's log.

Cause
-----

The unloader reads the decision plane only in cycles that the decoder leaves
free: read cycles of a bank that the decoder does not read, and write cycles
that carry no decision write. An iteration reads one bank in every cycle and
writes the decisions of every column with a flip, so with a flip in every
column no cycle is free. The unload of a finished codeword then waits until
its engine's next codeword stops, and the engine cannot start a third
codeword until that slot is unloaded. A single-port plane has two accesses in
every two cycles, and such a decoder uses both, so no schedule of the shared
plane serves the unload.

Mend
----

The decision plane of each bank is now six 64x64 one-read one-write macros
(three blocks of 64 words, each a low and a high half) in place of one
256x128 single-port macro, and the unloader reads it in every cycle in which
the decoder does not read that bank (9a6994b, Pipit-LDPC specification,
section Memories). The same runs at fcbaafb on the mended RTL
(``signoff run signoff/pipit_top.toml --only design,bench -j 4``, folder
``build/signoff/top_fn2``) pass, 16 of 16 items:

::

    FIGURE cycles_per_codeword 150.000
    FIGURE mean_iterations 6.673
    input stalled 0 cycles in 150 codewords
    unloads beside a syndrome pass took at most 130 cycles for 130 beats
    unloads beside iterations: at most 6 idle output cycles a codeword, 41 in eight
    unloads from idle engines: at most 6 idle output cycles a codeword, 41 in eight

=============================================== ================ =====================
figure                                          single-port      read port
=============================================== ================ =====================
cycles per codeword (sign-off's figure)         223.893, fails   150.000
mean iterations                                 6.673            6.673
input stall cycles                              5,542            0
idle output cycles, unload beside iterations    1,445, fails     6
=============================================== ================ =====================

The six-engine copy was not run again on the mended RTL.

Bench time
----------

The top's ``--only bench,mutants,coverage -j 4`` was run on HEAD before the
change and on a copy of 7e78aea with both new limits raised so that the runs
pass, on a machine shared with other flows. The draw and every verdict were
the same.

============== ======== ======== =======
step           before   after    added
============== ======== ======== =======
bench          56.0 s   61.5 s   5.5 s
coverage       70.7 s   80.6 s   9.9 s
mutants        740.3 s  758.1 s  17.8 s
whole run      742 s    760 s    18 s
============== ======== ======== =======

The ``workload`` run simulates 48 us (12 us before) and ``stalls`` 95 us
(79 us), both under their watchdogs of 60 and 120 us. On a mended RTL the
workload run would be shorter, about 150 cycles a codeword.

Not checked
-----------

Sign-off's bench cannot run six engines. It holds ``pipit_top`` at its
default of eight engines and may not override parameters; the project's own
check in section Six engines below runs them. Before it, a copy of
the bench with ``NUM_ENGINES`` set to 6, built by hand outside sign-off, took
150.000 cycles per codeword over the second half with random words at a
limit of 4 (mean 4.00) and 220.7 at a limit of 5 with one clean codeword in
twenty (mean 4.77).

Sign-off's mutant check needs every run to pass with no mutant. On the top
it stops with an error after 219 s, before any mutant, because ``workload``
fails (``build/signoff/tb_mutants``). The engine's mutant check runs the same
bench and was not run. Coverage with the failing runs was not run either.

Six engines
-----------

The testbench now takes an ``ENGINES`` parameter, passed to the top as
``NUM_ENGINES``, whose default of 8 leaves sign-off's bench as it was
(``signoff run signoff/pipit_top.toml --only bench`` passes 16 of 16, 150
cycles per codeword at 6.673 iterations). Built with 6, the ``workload`` run
sends the ``saturated_six`` set, the same words at a limit of 5, and fails
above 150 cycles per codeword or below 4.5 mean iterations. ``make bench-six``
builds that bench with Verilator as sign-off does and runs it. The RTL before
the mend was taken from 6d7e215 into ``build/rtl_6d7e215`` with ``git
archive`` and run with ``SOURCE=build/rtl_6d7e215 scripts/bench_engines.sh``.

=============================== ================ ===========
figure                          single-port      read port
=============================== ================ ===========
cycles per codeword             220.720, fails   150.000
mean iterations                 4.767            4.767
input stall cycles              5,998            0
=============================== ================ ===========

The check takes about 20 s on four cores, of which the run is about 1 s, and
is part of ``make ci``. The kit's RAM model ORs every write into the old
word. Built with it, the eight-engine bench matched only 30 of 150 codewords,
so the script's copy writes the word as given, as sign-off's model does.
