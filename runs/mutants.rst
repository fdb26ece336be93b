Mutant survivors
================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the bench with each one built into the RTL. At the
partition the draw is made in ``bp_partition``, which the top's testbench
holds at ``u_partition_nw``. At the top it is made in the whole of
``nokomis_fbp`` with its four partitions. On the RTL of the freeze
(``aaf1da0``) four mutants survived: one at the partition and three at the
top. This record gives the cause of each and what now answers it. Sign-off's
own check still lists top survivors 20 and 97, which only a check inside the
design can see (section The window rules).

=====  ======  ====================================  ==========================  ================
level  number  change                                cause                       answer
=====  ======  ====================================  ==========================  ================
part.  4       ``record_valid[1]`` stuck at 1 in     redundant with the ready    proved at the
               ``step_ready``                        counts                      control and
                                                                                 window
top    18      ``test_mode`` stuck at 1 at the       no run accessed the APB     killed by the
               select of ``u_apb_reset_sync``'s      half within two edges of    ``apb_reset``
               bypass                                its release                 run
top    20      ``clk`` inverted at one window        the word loads half a       killed by the
               word's clock gate in                  cycle early, before any     window load
               ``u_partition_nw``                    read of it                  rule in the
                                                                                 project's bench
top    97      the leader test stuck at 1 in the     extra reads of the odd      killed by the
               odd bank's ``reads`` in               bank whose data nothing     window read
               ``u_partition_se``                    uses                        rule in the
                                                                                 project's bench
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
RTL loads nothing. No further proof was tried for either mutant.

The window rules
----------------

Each mutant breaks a rule of the specification that no port shows, so each
is answered by a checker of that rule, bound inside the design in a run of
the top's bench. The checkers are in ``tests/mutants/window_rules.sv``:

================  =======================  ================================================
rule              bound to                 fails when
================  =======================  ================================================
window read rule  ``projection_window``    a bank is read at an address that is not word
                                           ``w`` of a row ``r`` of that bank, where ``r``
                                           is a row that some lane of one of the
                                           projection's four planes needs, ``r`` lies in
                                           ``0..ROWS-1``, and ``w`` lies in
                                           ``0..PITCH-1`` and between the plane's first
                                           and last word (Register window)
window load rule  ``window_bank``          any window word changes while ``clk`` is low
                                           (Units: a gated register loads at the rising
                                           edge of ``clk``)
================  =======================  ================================================

The read rule works the rows and words out from the running projection's
geometry, pitch and row count at the window's inputs, with the formulas of
the specification (Backprojection, Register window), and takes the bank
address ``(r >> 1) * PITCH + w`` from the footprint's layout. It does not
look at the window's own read decision. The load rule needed one sentence
in the specification, which gave the cycle in which a word is usable but not
the edge at which a gated register loads. That sentence states what the
RTL does at every register.

The checkers cannot stand in sign-off's bench. That bench may not reach
inside ``dut`` (``signoff help function``), and sign-off's mutant runs take
a flat copy of the design, read with its assertions left out. In the release
run that copy holds the whole design as one module, ``nokomis_fbp``, so a
checker bound to ``window_bank`` would find no instance there, and an
assertion in the RTL would be dropped. The rules therefore run in a project test of their own,
and sign-off's figures stay as they were.

``tests/mutants/window_rules.sh`` builds the top's bench with the kit's
SRAM and clock gate models and the rules, and runs the bench's runs as
``designs/nokomis_fbp.json`` lists them. A run passes when it ends in BENCH
PASS and no rule fired. The script also fails unless all 12 checkers (four
windows and eight banks) report, and each of them saw reads or word changes
over the runs, so a rule that is not bound or never acts is not a pass. For
a mutant, ``tests/mutants/mutate.py NAME --top`` writes the top with the
mutant in the partition of sign-off's draw alone (``u_partition_nw`` for 20,
``u_partition_se`` for 97). The other three partitions pass a bank number
that matches no bank. Mutant 20 inverts the clock at the input of the word's
clock gate, where sign-off inverts it at the cell's pin inside the wrapper,
which passes ``clk`` straight through. You run the test with::

    make window-rules window-rules-cases

``window-rules`` runs all twelve runs on the RTL and must pass.
``window-rules-cases`` runs mutant 20 with the ``workload`` run and mutant
97 with the ``edges`` run, and each must fail with its rule's message from
its own partition.

The read rule checks addresses only. It takes any of the projection's four
planes for a read, not the plane that the read serves, and it does not count
reads against "once for each distinct row". The load rule sees a load only
when it changes the word, so a load off the rising edge that writes the value
already held goes unseen. Both rules run in the simulator on the RTL alone,
not on the netlists of sign-off's gate-level runs.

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

Results of the window rules
---------------------------

Each variant was built and run with ``tests/mutants/window_rules.sh`` at
four threads, with all twelve runs for each, on the RTL of the freeze:

==================  ======  =============  =============
run                 RTL     mutant 20      mutant 97
==================  ======  =============  =============
``workload``        pass    fails (load)   pass
``filter``          pass    pass           pass
``stalls``, seed 1  pass    fails (load)   pass
``stalls``, seed 2  pass    fails (load)   pass
``edges``           pass    fails (load)   fails (read)
``errors``          pass    fails (load)   pass
``registers``       pass    fails (load)   pass
``busy``            pass    fails (load)   pass
``core_reset``      pass    fails (load)   pass
``apb_reset``       pass    fails (load)   pass
``pix_reset``       pass    pass           pass
``bridge``          pass    pass           pass
==================  ======  =============  =============

On the RTL the script ended with::

    window rules: bound at 12 places, 102171 bank reads and 102064 word changes checked

The first failures of the two mutants::

    [24190000] %Error: window_rules.sv:81: Assertion failed in nokomis_fbp_tb.dut.u_partition_nw.u_projection_window.g_bank[0].u_window.u_window_load_rules: window rule: a window word changed at 24189.918 ns while clk was low, away from its rising edge
    [38504000] %Error: window_rules.sv:46: Assertion failed in nokomis_fbp_tb.dut.u_partition_se.u_projection_window.u_window_read_rules.unnamedblk7: window rule: read bank 1 at address 255, which holds no word of the projection's rows inside the footprint (pitch 1, rows 1)

Mutant 97 is seen only in the ``edges`` run, whose footprint of one row and
a pitch of one leaves the odd bank without a row, so that every plane of
``u_partition_se`` has its odd rows outside. Built without the rules, both
mutants pass all twelve runs, as in sign-off's check, so the kill is the
rules' own.

The script failed on two bad inputs, as it must: with an empty file in place
of the rules (``WINDOW_RULES``) it ended ``FAIL: the rules reported from 0
of 12 places``, and with the ``filter`` run alone, which reads no bank, it
ended ``FAIL: the rules reported from 12 of 12 places, and saw nothing at 12
of them``. With ``LANES`` = 4 in a copy of the partition, the RTL with the
rules passed the ``workload``, both ``stalls``, ``edges`` and ``busy`` runs.

``make window-rules window-rules-cases``, as CI's step ``ci-window-rules``
runs it, took 89 s and 107 s in two runs at four threads, the second while
other jobs loaded the machine (a load average of about 4). Most of it is
three builds of 20 to 29 s, and the rest the twelve RTL runs and one run of
each mutant.

Sign-off's own check, run again after these changes with ``signoff run
signoff/nokomis_fbp.toml --only mutants -j 4`` into its own folder, still
lists both survivors with the same figures (29 of 30, 96.7%, and 19 of 20,
95%)::

    PASS  mutants      2 of 2 items passed, 360 s
            note: survivor 20 (all): rtl/common/clock_gate.sv:10: u_partition_ne.u_projection_window.g_bank[0].u_window.g_set[0].g_position[0].g_row[0].u_clock_gate.clk inverted at pin CLK of u_partition_nw.u_projection_window.g_bank[0].u_window.g_set[0].g_position[0].g_row[2].u_clock_gate.u_cell
            note: survivor 97 (control): rtl/partition/window_bank.sv:81: 'leader[set] != 4'd0' stuck at 1 in 'cursor_inside[set] && leader[set] != 4'd0', in the logic of u_partition_se.u_projection_window.g_bank[1].u_window.reads

Not checked here: CI through ``.ci/run`` with the new step, and a whole
sign-off run, since neither the RTL nor sign-off's bench changed.
