Mutant survivors 93 and 107: proved equivalent
==============================================

Stage: ``make formal`` and ``make formal-tests``, run formal-01, on RTL
2486fa5 in a checkout at commit b0709f6 with the files of this run added
(``formal/``, ``mk/formal.mk`` and two cases in ``tests/cases/``). Tools:
SymbiYosys 0.68 with the smtbmc engine on Z3 4.13.3, and Yosys 0.69 with
``read_slang``.

The sign-off mutation run on route-04 left two mutants of the control draw
alive. Both are now proved equivalent to the original design at the outputs
of the smallest hierarchy that decides them, for every input sequence after
a reset in functional mode with the built window of 512 blocks, so no bench
test can catch them.

How the proofs are built
------------------------

``formal/mutate.py`` writes a copy of the RTL file with the mutation applied
and the module renamed (for example ``arq_slot_arbiter_mutant``) into
``build/formal/mutants/``, and stops if the frozen line does not read as
expected. Each miter holds the original and the mutated copy side by side
with shared inputs and checks every output of the hierarchy in every cycle.

The reset is the design's own. The miter derives ``core_reset`` from
``rst_n`` through the top's synchronizer and register, holds ``rst_n`` low in
the first cycle and leaves it free afterwards, so resets in mid-traffic are
covered as well. Checks start once a unit reset has gone through. The clock
gates are read through the simulation model in ``tests/models`` and turned
into clock enables by ``formalff -declockgate``, and the script stops if any
latch is left. ``scan_en`` and ``test_mode`` are tied low.

Each SRAM macro pair (the original's and the copy's) is a cut point. The
miter checks that both see the same enable, write, address and write data,
and after an enabled cycle both read the same free value. This treats the
macro contents as unknown but the same in both designs when the reset ends.
Apart from that and the reset, nothing is assumed besides the clock
assumption that SymbiYosys adds for its global clock. Every invariant that
the induction needs is an assertion.

Mutant 93
---------

``u_slot_arbiter.issue_beat[1]`` is set whenever the read sequencer is idle
(the hold input of the mux at line 205 of the arbiter). An idle beat number
reaches ``txr_beat`` and the beat tokens, and from the last token it reaches
``ctl_beat_sel`` and the last-beat flag offered to the beat buffer. It goes
no further. The transmit buffer uses the read row only for a requested read,
and the arbiter uses a token's beat number only with a control beat or with a
data beat from the buffer, which returns exactly three cycles after a
requested read because every slot of the 512-block window maps to a bank.

Since the arbiter's own outputs do change (the covers reach it), the miter
holds the arbiter, the transmit buffer and the control builder's beat
select. The builder is reduced to that select over a free held block, since
``ctl_beat_sel`` drives nothing else in it. All other inputs are free.

Mutant 107
----------

Bit 1 of the ``tags_queued`` update in the transmit buffer is held at 0. In
the original the count never reaches 2, so the bit is always 0 anyway. The
count is the number of tagged beats in the three-entry write queue, a tag
comes only with beat 3 of a block, and the segmenter writes beats in the
order 1, 2, 0, 3 against three credits, so three consecutive beats hold at
most one beat 3.

With free inputs, ``txdw_valid`` can come twice before a tagged beat
leaves, so the buffer alone does not bound the count and the proof includes
the segmenter. One segmenter feeds both buffers and takes its credit and
descriptor returns from the original, and the miter checks that the copy
returns the same. Its write data, descriptor
slot and descriptor data are replaced by free values, which keeps the CRC out
of the proof. The induction needed the segmenter's beat order, the credit
count and the tag count as invariants (``write_order``, ``credits_kept``,
``tags_counted``, ``tags_below_two`` in ``formal/buffer_miter.sv``).

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - task
     - result
     - depth
     - time (s)
   * - 93
     - proof
     - PASS, k-induction (133 assertions)
     - 1
     - 182
   * - 93
     - covers
     - 3 of 3 reached: issue beat differs (cycle 6), ``ctl_beat_sel``
       differs (9), block sent (14)
     - 16
     - 186
   * - 93
     - reachable variant
     - FAIL at cycle 7
     - 10
     - 77
   * - 107
     - proof
     - PASS, k-induction (95 assertions)
     - 1
     - 75
   * - 107
     - covers
     - 3 of 3 reached: a tag counted and a descriptor waiting on it (cycle
       14), a descriptor written (15)
     - 20
     - 4
   * - 107
     - reachable variant
     - FAIL at cycle 14
     - 16
     - 220

``make formal`` took 449 s and ``make formal-tests`` 300 s, beside other jobs
on the machine. From the proofs::

   [build/formal/mutant_93_survivor] summary: engine_0 (smtbmc z3) returned pass for basecase
   [build/formal/mutant_93_survivor] summary: engine_0 (smtbmc z3) returned pass for induction
   [build/formal/mutant_93_survivor] summary: successful proof by k-induction.
   [build/formal/mutant_93_survivor] DONE (PASS, rc=0)
   [build/formal/mutant_107_survivor] summary: successful proof by k-induction.
   [build/formal/mutant_107_survivor] DONE (PASS, rc=0)

Bad inputs
----------

Each proof runs once more on a reachable variant of its mutant on the same
mux, kept in ``tests/cases/``, and ``make formal-tests`` passes only when the
base case finds a counterexample from reset. The variant of 93 sets bit 1 on
the issue input instead of the hold input, so a block is read as beats 0
and 3 only. The variant of 107 holds bit 0 of the update at 0, so no tag is
ever counted and a descriptor is written while its beat is still queued::

   [build/formal/mutant_93_reachable] summary:   failed assertion arbiter_miter.output_pick_take at arbiter_miter.sv:207.7-207.67 step 7
   [build/formal/mutant_93_reachable] DONE (FAIL, rc=2)
   [build/formal/mutant_107_reachable] summary:   failed assertion buffer_miter.output_txdw_done at buffer_miter.sv:158.7-158.67 step 14
   [build/formal/mutant_107_reachable] DONE (FAIL, rc=2)

The proof tasks run at depth 1. Their base case checks only the first
cycle, where no check is active yet, and the induction step covers every
later cycle from any state that meets all the assertions. The variants run
at depths 10 and 16, so that their base case reaches the failing cycle. Any
status other than the expected one fails the target. Three early runs of
``make formal`` failed that way, twice with no status (a wrong path in the
make file, then a syntax error in the SBY file) and once with ERROR (two
assertions with one name).

We also checked once, outside ``make formal``, that each mutated copy is the
mutant of the sign-off table. In the original unit the named mux pin was tied
by Yosys commands, and ``equiv_make``, ``equiv_simple`` and ``equiv_induct``
proved the result equivalent to the copy (5,383 and 8,999 equivalence cells).

Not checked
-----------

- Scan shift and test mode. With ``scan_en`` high every clock gate opens, and
  nothing was proved for that case.
- Window depths other than 512. Mutant 93's argument uses the fact that every
  slot of the window maps to a bank.
- Writes to the macros before the first reset ends. The cut treats the
  contents as the same in both designs from then on.
- The sign-off mutants table still lists both mutants as survivors, since
  the ``signoff`` command was not rerun and takes no proof as input.
