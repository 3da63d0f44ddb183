Surviving mutants
=================

Sign-off draws the mutants and runs the bench against each. After E21 and
T28 eight of them survived: four at the engine (three of the main draw, one
of the control draw) and four of the top's control draw. Each was read
against the RTL and the specification, and a bench check was added where the
mutation changes what a port shows. The design and the draw were not
changed.

Caught by new checks
--------------------

Two checks were added to ``tb/pipit_tb.sv`` inside existing runs, since the
bench has its twelve runs already.

``stalls`` ends with a sweep on engines 0 and 1. Single-beat framing
codewords go to one engine so that they unload back to back, with one always
waiting in its unloader's queue, and each is sent one cycle earlier in the
unload period than the one before. One of them therefore finishes in exactly
the cycle in which the engine hands over the last beat of the codeword ahead.
Every codeword must come back with its own tag, status and data, and the
unloads must stay evenly spaced, which shows that the sweep crossed that
cycle.

``core_reset`` ends by sending eight copies of a codeword of at least nine
iterations, one to each engine, asserting the core reset at beat 65 of the
output of engine 7 (and of engine 4), and checking six codewords after it
against the model, with the event and count registers.

============ ========================================================= ===================================================
mutant       change                                                    result (mutant run of sign-off, top)
============ ========================================================= ===================================================
top 90       ``!rst_n`` inverted in ``load || !rst_n`` of the pair 4   caught by ``core_reset``: ``status 3e expected 10,
             unload register's clock gate                              130 of 130 columns differ``
top 93       unloader queue-tag condition inverted, engine 1           caught by ``stalls``: ``codeword with tag 161
                                                                       status 03 returned but none is outstanding``
============ ========================================================= ===================================================

With the checks the top's mutants stand at 30 of 30 in the main draw and
18 of 20 in the control draw (one set aside by sign-off's rule and redrawn).
The engine stays at 27 of 30 and 19 of 20 with the same draw. Both benches
pass (engine 15 of 15 items, top 16 of 16).

Not caught
----------

The six others change nothing at any port. Each was also built by hand in a
stronger form (every group, lane or engine where it applies), and a hash of
every engine's ``ul_`` ports, ``ul_done`` and ``ld_credit`` and of the top's
outputs, taken every cycle over all twelve runs, matched the unchanged
design in all 72 cases. That is a simulation over the bench's stimulus, not
a proof of equivalence.

============ ====================================================================================================
mutant       why no port shows it
============ ====================================================================================================
engine 0     ``row_zero`` of row 4 stuck at 1 while valid. The flag is read only at the stop decision, one cycle
             after column 149's syndrome write. Column 149 is in row 4 and columns issue without a gap, so the
             last write before the read is row 4's own.
engine 22    bit 0 of the constant flipped in ``energy >= v``, which moves a lane only between levels 0 and 1.
             A candidate bit has at least one unsatisfied check, so its energy is at least 1, and thresholds 0
             and 1 flip the same bits.
engine 29    ``!rst_n`` stuck at 0 in the count stage's gate enable. Those flops have no reset value and reload
             before any valid count reads them. The remainder restarts at column 146 of each syndrome pass, and
             the first threshold of a codeword is ``T_INIT``, which ignores the counts.
engine 102   the unloader's queue slot 1 copies the finish slot every cycle. The finish slot changes only when
             a decode ends, and a decode starts only while the queue has room, so none ends while slot 1 is
             full. Framing codewords do not read their slot.
top 103      the histogram's ``count_valid`` stuck at 1 in reset. Columns flow without a gap within a codeword,
             so only idle cycles change, and the remainder is restarted before use.
top 106      channel B's load register loses ``!rst_n`` from its gate enable. Only its stale last and error
             bits differ, and every later stage loads them only with a valid beat and clears them in reset.
============ ====================================================================================================
