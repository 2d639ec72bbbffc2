Run 22: proofs of the survivor premises
=======================================

Run 22 changes no design file. Run 19 argues that three mutants cannot
be seen at the ports after a reset, and checks its premises in one
simulated workload. This run proves those premises on the slice's RTL
from reset, with every input of ``gsu_slice`` free (``rst_n`` and
``scan_en`` included) and any state before the first reset.
``make prove-premises`` runs the proof, and CI runs it from this run on.

Model
-----

The proof reads the RTL unchanged with ``read_slang``. The properties
sit in ``tests/premises/slice_premises.sv``, which is bound into
``gsu_slice``. Each property is checked in every cycle after the first
cycle in which the slice's registered ``reset`` is high, including later
reset cycles.

Each ``clock_gate`` is modelled by the function of its cell
(``ICGx1_ASAP7_75t_R``), a latch open while ``CLK`` is low followed by an
AND. ``formalff -declockgate`` then moves each gated flop onto ``clk``,
with ``ENA`` or ``SE`` as its enable, so the flop loads on exactly the
edges that its gate passes. The script stops if a latch or a gated
clock is left. The four SRAM macros are cut, and their read data is
free in every cycle. The proof therefore holds for any data that the
macros return.

Properties
----------

.. list-table:: Properties proved, each from the cycle after the first reset cycle
   :header-rows: 1

   * - Property
     - Statement
     - Premise of run 19
   * - ``read_stage_single_load``
     - ``update_valid || sweep_valid`` is never high while ``read_valid`` holds
     - read stage loads once
   * - ``token_stages_empty``
     - with the token slot in the data stage, ``read_valid`` and ``memory_valid`` are low
     - nothing behind the token slot
   * - ``token_record_zero``
     - the token slot's ``data_record`` is 0
     - token write
   * - ``token_write_clear``
     - in the cycle after the token's data stage, ``write_clear`` holds and ``write_address`` is 0
     - token write
   * - ``token_write_unforwarded``
     - in that cycle ``memory_valid`` is low, so ``forward_select`` cannot load from the token's write
     - token write
   * - ``token_write_cycle``
     - in that cycle ``read_cycle`` is low
     - token write
   * - ``token_record_cleared``
     - from the token's read stage to that cycle, the last write of bank 0 word 0 was a clear
     - token write
   * - ``sweep_without_updates``
     - in ``SWEEP``, ``row_valid`` and ``partial_valid`` are low
     - no update during the sweep
   * - ``sweep_stages_clear``
     - in ``SWEEP``, and while the token is in the read or memory stage, every slot in the read, memory and data stages is a sweep slot and every write is a clear
     - no update during the sweep
   * - ``sweep_record_cleared``
     - in ``SWEEP`` with ``sweep_index`` above 0, the last write of record 0 was a clear, or the sweep's slot on record 0 is still in the pipeline
     - record 0 holds zero

"That cycle" is the token's write stage, in which the write-token mutant
would write. ``token_record_cleared`` and ``sweep_record_cleared`` watch
record 0 at the pins of bank 0, where a write without ``write_clear``
counts as nonzero. ``token_stages_empty`` is stronger than premise 2,
since it finds no slot of any kind in the read or memory stage. The last
two sweep properties are what let PDR close the record-0 argument. A
first version of the checker without them needed 14 min and 374 frames,
nearly all of it for the record-0 property.

A second task checks ``reach_update_behind_token``, which is expected to
fail, and it fails at step 1030. In its trace, reset is high at step 0
and the reset sweep issues from step 1. The token slot issues at step
1025 and is in the data stage at step 1028. An update issues at step
1029 and is in the read stage at step 1030. The token properties are
therefore not vacuous, and premise 2 is tight, as the simulation's
"closest update 2 cycles behind one" also shows.

Results
-------

Both tasks run on ``abc pdr`` through SymbiYosys, one after the other,
with one thread each. Counterexamples are replayed in yosys ``sim``. An
smtbmc replay on z3 of the 1,030-step reach trace was stopped after
5 min on its last step. Because of this, z3 appears only as ``aigsmt``,
which the replay does not use, and CI does not install it.

.. list-table:: ``make prove-premises`` at a load average of 17.5 beside the DRC draws
   :header-rows: 1

   * - Task
     - Result
     - Frames
     - Time
   * - ``proof``
     - 10 of 10 proved
     - all converged by frame 19
     - 2.1 s in ABC, 4 s for the task
   * - ``reach``
     - target reached
     - 1030
     - 14.8 s in ABC, 20 s with the replay
   * - whole target
     - PASS
     -
     - 26.5 s, 1.1 GB peak

After ABC's ``strash``, the cone of the ten properties holds 227 latches
and 2,485 AND nodes. The tool's own lines::

   engine_0: Proved output 0 in frame 4.
   engine_0: Proved output 4 in frame 16.
   engine_0: Property proved.  Time =     2.07 sec
   DONE (PASS, rc=0)
   engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 1030.  Time =    14.80 sec
   summary:   failed assertion gsu_slice.\u_premises.reach_update_behind_token at slice_premises.sv:111.7-111.91 step 1030
   PREMISES PASS: 10 properties proved from reset by abc pdr in 5 s, reached reach_update_behind_token at step 1030

Outputs 0 and 4 are ``read_stage_single_load`` and
``token_record_cleared``.

What is not proved
------------------

- **What the macros hold.** The proof follows the writes at the pins of
  bank 0. That record 0 then reads zero assumes a macro whose word
  changes only when written, as in the plain-write model of
  ``tb/models``.
- **The mutants themselves.** The ports of a mutated slice are not
  compared with the unaltered slice. That ``read_sweep`` and
  ``read_report`` are read only while ``memory_valid`` holds is read off
  the RTL, as in run 19.
- **The first reset cycle.** In the first cycle with ``reset`` high,
  ``read_valid`` still holds its power-up value, so that cycle is not
  covered.
- **The clock gates' timing.** Only the cell's function is modelled.
  Glitches and timing are not.
- **The top.** The proof covers ``u_slice_r0_c2`` and the other seven
  slices only because each is the same module with the default
  ``DEPTH``, and free inputs include any that the top drives.

Run 19 also leaves out one path of the write-token mutant.
``pipeline_busy`` includes ``write_valid``, so in the token's write stage
the mutant keeps the control in ``DRAIN`` one cycle longer.
``token_write_cycle`` puts that stage on a write cycle. Where the
unaltered slice enters ``SWEEP`` in the next read cycle, the mutant
enters it one cycle later, on the issue slot itself. Both then issue
their first sweep slot on that same slot. This step is argued from the
proved properties, and is not proved itself.

Self-test
---------

Four cases of ``make check-selftest`` prove the premises on altered RTL
copies. The first three are the copies of the reservation cases. The
fourth takes ``write_clear`` from the token slot alone
(``write_clear <= data_sweep && !data_token``). Each failed as expected
when run on its own, with a stand-in ``z3`` first on the path that would
have logged any call (none was made)::

   check selftest: premises-sweep failed as expected: PREMISES FAIL: read_stage_single_load fails at step 2 (...), 0 proved, 9 undecided
   check selftest: premises-clear failed as expected: PREMISES FAIL: sweep_stages_clear fails at step 5 (...), sweep_record_cleared fails at step 5 (...), 2 proved, 6 undecided
   check selftest: premises-token failed as expected: PREMISES FAIL: token_stages_empty fails at step 1028 (...), 8 proved, 1 undecided
   check selftest: premises-token-clear failed as expected: PREMISES FAIL: token_write_clear fails at step 1029 (...), 9 proved, 0 undecided

The clear copy fails in the sweep's first writes, before any token slot.
No copy was found that fails ``token_record_cleared`` first, because any
write that spoils record 0 before the token fails ``sweep_stages_clear``
or ``sweep_record_cleared`` earlier. How many properties a failing run
leaves undecided varies from run to run (the token copy once ended with
``token_write_unforwarded`` failing too and none undecided), so the cases
match only the first failing property.

The whole ``make check-selftest`` (24 cases) then passed at commit
d5a311b on the release databases, in 25 min beside a DRC draw::

   check selftest: PASS, every check failed on its bad input
