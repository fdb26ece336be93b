Mutant survivors
================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the bench with each one built into the RTL. At the
partition the draw is made in ``bp_partition``, which the top's testbench
holds at ``u_partition_nw``. At the top it is made in the whole of
``nokomis_fbp`` with its four partitions. On the RTL of the freeze
(``aaf1da0``) four mutants survived: one at the partition and three at the
top. This record gives the cause of each and what now answers it.

=====  ======  ====================================  ==========================  ================
level  number  change                                cause                       answer
=====  ======  ====================================  ==========================  ================
part.  4       ``record_valid[1]`` stuck at 1 in     redundant with the ready    proved at the
               ``step_ready``                        counts                      control and
                                                                                 window
top    18      ``test_mode`` stuck at 1 at the       no run accessed the APB     killed by the
               select of ``u_apb_reset_sync``'s      half within two edges of    ``apb_reset``
               bypass                                its release                 run
top    20      ``clk`` inverted at one window        the word loads half a       open, proof
               word's clock gate in                  cycle early, before any     undecided
               ``u_partition_nw``                    read of it
top    97      the leader test stuck at 1 in the     extra reads of the odd      open, proof
               odd bank's ``reads`` in               bank whose data nothing     undecided
               ``u_partition_se``                    uses
=====  ======  ====================================  ==========================  ================

Partition survivor 4
--------------------

The mutant reads ``record_valid[current]`` as 1 whenever the running plane
is odd (``current`` = 1). It can only change ``step_ready`` in a cycle in
which plane 1 or plane 3 runs while the record of set 1 is not valid and
both banks still count words of that set. A set's word counts are cleared
at the first edge at which its record is not valid, so only the first cycle
after the record is released could qualify. The record of set 1 is released
only by ``start``, which returns the plane to 0, and by the end of plane 1
or plane 3, which moves the plane on to an even one at the same edge. So
that cycle never runs an odd plane.

No test can show this, and the partition was too large for a proof within
the time that sign-off and an earlier probe gave it. The proof is therefore
made on the smallest unit that holds both sides of the argument: the
partition's control (``partition_control``) and window
(``projection_window``, with ``plane_setup`` and both ``window_bank``
instances), wired as ``bp_partition`` wires them. Every input of that unit,
the projection banks' read data and the drain's state among them, is free,
so a proof holds for any partition around it. You run it with::

    make mutant-proofs

which writes the mutated copy of ``projection_window.sv`` into the build
folder (``tests/mutants/mutate.py``, which stops unless the text to change
occurs exactly once), synthesizes the unit with it, and has the equivalence
checker compare it with the unit's RTL from four cycles of reset, registers
matched freely and ``scan_en`` held at 0. The proof ended equal in 52 and
54 s in two runs, and the checker accepted its certificate. The same job on a mutant that issues
once either bank is ready (``bad_step_ready``) ended with a difference
(exit 1) in 8 s, as it must.

Top survivor 18
---------------

The mutant's net is named after ``u_partition_ne.u_reset_sync.test_mode``,
since every ``test_mode`` pin is one net, but the pin it changes belongs to
the top's APB reset synchronizer: its bypass multiplexer's select sees
``test_mode`` as 1, so ``apb_rst_n`` reaches the APB half of the bridge at
once on release, where the specification (Clocks, resets and modes) has it
released through a two-flop synchronizer in its domain.

The ``apb_reset`` run now ends with a segment in which the bench holds
``rst_n`` low, releases ``apb_rst_n`` five times at phases 1.3 to 17.7 ns
after an ``apb_clk`` edge, and starts an access at the release itself. From
the specification the access must be answered with ``apb_pslverr`` and a
read value of 0 at the fifth rising edge after the release: two edges of the
APB half's reset synchronizer, two of its synchronizer of the core's reset,
which the APB reset clears, and one to answer. The bench sees ``apb_pready``
at the sixth edge and fails on any other. On the RTL every release gave the
sixth edge. With mutant 18 built in (sign-off's mutated top,
``+signoff_mutant=18``) every release gave the fourth, and the run failed.
The segment adds 2 us of simulated time to the run (97 to 99 us), about
2%. The run took 0.6 to 1.0 s of wall time in these sign-off runs before and
after, as the machine's load varied, out of 11 to 13 s for all twelve runs.

The bench already has twelve runs, sign-off's maximum, so the case is a
segment of the existing ``apb_reset`` run rather than a run of its own. Its
vectors come from ``tests/cases/gen_cases.py``, and only the ``apb_reset``
files changed when they were generated again.

Top survivors 20 and 97
-----------------------

Mutant 20 inverts ``clk`` at the clock gate of one window word: even bank,
set 0, entry 0, slot 2 of ``u_partition_nw``. The word then loads at the
falling edge of the cycle in which it is filled, half a cycle early, with
the same data. A difference needs a register that samples the word at the
end of that cycle. The word filled in a cycle is always the one after the
words that the ready counts cover, and slot 2 reaches a lane only in the
second issue cycle of a step, which reads the same words as the first. So
no lane samples a word while it is being filled.

Mutant 97 removes the leader test from the odd bank's read decision in
``u_partition_se``. For a plane whose rows in that bank all lie outside the
footprint, the bank is now read at words that the RTL skips. The read data
loads only slot 3 of the window, whose samples are forced to zero because
the slot is outside, and the slot is loaded again before any plane that
uses it issues. The change therefore shows only at the bank's read strobe
and address. This breaks the rule of the specification (Register window)
that a word outside the footprint is not read, but the bench cannot see a
bank's pins, since sign-off's bench may not reach inside the design.

Neither change is hidden at the control and window's outputs alone:
mutant 20 shows the word early at the window's sample outputs, and mutant 97
changes its read pins. Both proofs therefore take the unit with the two
lanes (``tests/mutants/window_lanes.sv``), and mutant 97's leaves the read
strobe and address out of the comparison. Both ended undecided within their
600 s budgets (``make mutant-proof-gate_clock`` after 483 s, ``make
mutant-proof-odd_reads`` after 563 s), so they prove nothing. The same unit
with survivor 4 was also undecided after 780 s, where the unit without the
lanes proves it in under a minute. A trial unit that registered each lane's
selected samples in place of the lanes, not kept in the repository, was
undecided as well (477 s and 558 s). For mutant 20 the checker found no
partner for the word's 64 registers, whose clock is the other edge, and for
mutant 97 none for the fill slot registers that the extra reads set.
Mutant 97's proof, had it passed, would still have left one step reasoned
rather than proved: that the data of the extra reads lands only where the
RTL loads nothing. Both mutants stay open. The top's bars are met with them.

Results
-------

Before, on ``e1df4b6``, the partition and then the top::

    PASS  mutants      2 of 2 items passed, 113 s
            note: survivor 4 (all): rtl/partition/projection_window.sv:156: u_projection_window.g_bank[0].u_window.record_valid[1] stuck at 1 in 'record_valid[current]', in the logic of u_partition_control.step_ready

    PASS  mutants      2 of 2 items passed, 354 s
            note: survivor 18 (all): rtl/common/reset_sync.sv:26: u_partition_ne.u_reset_sync.test_mode stuck at 1 at pin S of u_apb_reset_sync.u_bypass
            note: survivor 20 (all): rtl/common/clock_gate.sv:10: u_partition_ne.u_projection_window.g_bank[0].u_window.g_set[0].g_position[0].g_row[0].u_clock_gate.clk inverted at pin CLK of u_partition_nw.u_projection_window.g_bank[0].u_window.g_set[0].g_position[0].g_row[2].u_clock_gate.u_cell
            note: survivor 97 (control): rtl/partition/window_bank.sv:81: 'leader[set] != 4'd0' stuck at 1 in 'cursor_inside[set] && leader[set] != 4'd0', in the logic of u_partition_se.u_projection_window.g_bank[1].u_window.reads

After, with the new segment, the partition and then the top::

    PASS  mutants      2 of 2 items passed, 119 s
            note: survivor 4 (all): rtl/partition/projection_window.sv:156: u_projection_window.g_bank[0].u_window.record_valid[1] stuck at 1 in 'record_valid[current]', in the logic of u_partition_control.step_ready

    PASS  mutants      2 of 2 items passed, 361 s
            note: survivor 20 (all): ...
            note: survivor 97 (control): ...

=========  ===================  ===================  ==========================
level      all, before          all, after           control, before and after
=========  ===================  ===================  ==========================
partition  29 of 30 (96.7%)     29 of 30 (96.7%),    20 of 20 (100%)
                                survivor 4 proved
top        28 of 30 (93.3%)     29 of 30 (96.7%)     19 of 20 (95%)
=========  ===================  ===================  ==========================

Sign-off still lists survivor 4, since its own proof is the one that counts
there. Each run was ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 4`` into its own folder: 6 minutes at
the top and 2 at the partition, with bench and coverage passing at both
(17 and 15 items). The lock check failed in all four runs: the locked limits
that the project keeps differ from the lock, which changed outside this
work, and they were left as they are.

The new segment also passed sign-off's gate-level runs at both levels
(``--only gatesim -j 4``, 24 of 24 items in 97 s at the partition and 100 s
at the top), on the synthesized and final netlists from three random starts
and from all ones, with the access answered at the sixth edge in every run.
The layouts for these runs were built from this checkout by ``make
partition-final partition-abstract top-final`` at four threads (107 s and
149 s).

Not checked here: the rest of a whole sign-off run, which this work does not
touch, and CI through ``.ci/run``. ``make ci`` now also runs ``make
mutant-proofs``, which took 64 s.
