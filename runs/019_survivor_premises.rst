Run 19: premises of the surviving mutants
=========================================

Run 19 changes no design file. It reads the three mutants that survive
in the sign-off runs of release 1.0 (runs 14 and 17), and adds checks of
the premises under which they cannot be seen at the ports to the
reservation simulation.

Surviving mutants
-----------------

Sign-off names three survivors::

   survivor 1 (all): rtl/slice_pipeline.sv:102: u_pipeline.read_sweep inverted
   survivor 99 (control): rtl/slice_pipeline.sv:96: '!data_token' stuck at 1 in 'data_valid && !data_token', in the logic of u_pipeline.write_valid
   survivor 91 (control): rtl/slice_pipeline.sv:102: u_slice_r0_c2.u_pipeline.read_report inverted

The first two are the slice's (run 14), the third the top's (run 17).
The README had called the third the same bit as the first. It is its
neighbour in the read stage, ``read_report``. Sign-off's equivalence
proof starts from all zeros with free inputs, not from a reset. Its log
for the first ends ``Output 0 of miter "proof_proof_miter" was asserted
in frame 5``, so from that start the mutant differs. For the second it
stops at its frame limit (``No output failed in 7 frames``), and for
the third its log is empty (the proof runs under a 20 s CPU limit). The
proof does not start from a reset, so it says nothing of what the bench
can see.

The two inversions sit on the Q side of an enabled register. In the
mutated netlists the register's hold path takes the inverted value, so
on every cycle without a load the register reloads its own inverse. After
a load on the edge ending cycle t, the inverted output is wrong in cycle
t + 1 and right again in cycle t + 2, unless the stage loads again at the
end of t + 1. Both bits are read only while ``memory_valid`` holds,
which is cycle t + 2 (``data_sweep`` and ``data_report`` are captured
on the clock gated by ``memory_valid``, the operand gate enable is
``memory_valid && !read_sweep``, the forward select and the slice's
``groups_reserved`` term are qualified by ``memory_valid``). The stage
loads only in issue slots, which come every second cycle. A reset can
put two issue slots together, but it clears ``read_valid``, so a load
that reaches ``memory_valid`` is never followed by another on the next
edge, and neither inversion can be seen after a reset.

The write-token mutant lets the token slot, which follows the last record of a
sweep and reads nothing, also write. Its record is index 512 cut to nine
bits, record 0, and the write is zero, since ``write_clear`` follows the
sweep. Record 0 was cleared at the start of the same sweep, and no row
issues between. The first row after the sweep is popped one slot after
the token and reaches the read stage two cycles after the token's data
stage, so the token's ``write_valid`` has fallen two cycles before that
row's forward select samples it. The mutant then writes zero over zero
and is never forwarded.

``make sim-reservation`` now checks the three premises on every cycle of
its run: the read stage never loads while ``read_valid`` holds (in
reset too), no update is
in the read or memory stage when the token slot is in the data stage,
and the token slot's record reads zero in the plain-write macro model.
It also fails unless some row follows a token slot as closely as the
control allows::

   RESERVATION PASS: 22348 issue slots, 6342 held on group_room, 1622 pushes, 6937 full cycles, 18349 read loads, 31 token slots, closest update 2 cycles behind one

Three new cases of ``make check-selftest`` run it on altered RTL copies,
each of which fails with the expected line (68 s for the three)::

   check selftest: reservation-sweep failed as expected:   MISS cycle 5: read stage loaded again while its last load is still valid
   check selftest: reservation-clear failed as expected:   MISS cycle 3589: token slot on record 0, which is not cleared
   check selftest: reservation-token failed as expected:   MISS cycle 26809: update in the read or memory stage behind the token slot

The altered copies let the sweep issue on every cycle, write the sum back
where the sweep writes zero, and pop a row in the token slot itself. The
simulation runs in CI from this commit on.

This is an argument checked by simulation on one workload, not a proof.
The bench sees only the ports, and after a reset these mutants change
nothing there, so no bench run was found that catches them. They stay
survivors in sign-off's count, and the README lists them.
