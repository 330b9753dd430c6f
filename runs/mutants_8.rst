mutants-8: the repeat run
=========================

The top's draw stood at 24 of 30 with survivors 12, 13, 15, 18, 24 and 26. A new run of the main bench, ``+test=repeat +latency=0 +seed=8``, catches survivor 13. The other five change no output, for the reasons below, so this draw tops out at 25 of 30 with the current RTL, one short of the bar.

Repeat run (mutant 13)
----------------------

Mutant 13 makes lane 2's merge take its upstream word whenever its output register is free, so the upstream word is lost where lane 2's own result and an upstream result wait together on lane 2's own turn, the second such meeting after a core reset. A scratch probe bound into the merges, not kept, counted those meetings:

* The relay run and the workload, instep, backpressure, extremes and lift runs gave none at lane 2.
* The relay case at every constant read latency from 2 to 64 cycles gave at most one, and at a random latency from seeds 1 to 120 at most one.
* The relay case on a scratch copy of the bench with 10 to 40% of the port's cycles idle, seeds 1 to 6 each, gave at most one.

Meetings are rare because a level ends a fixed time after its first pass has its rows, and the rows of different lanes come in whole units of six to eight beats on the one read port. Lane 2 must end a level exactly 2 cycles after lane 1 or 4 cycles after lane 0.

Case ``repeat`` holds the relay frames twice over, file frames 0, 1, 0 and 1, with the relay settings (one iteration a level, 4 hypotheses). Its three rounds run without a core reset between them, so the merge's turn carries over from round to round. Round 3 gives round 1's correspondences again, but not its timing, because the fetch engine's turns carry over too. Of 39 scratch runs of the case at constant and random latencies, some with idle port cycles, three gave two meetings at lane 2 and none more. The run keeps the cheapest of them, a random latency of 2 to 64 cycles from seed 8. There lane 2's own result meets an upstream result at 1,541,700 ns in round 1 on the upstream turn, and again at 2,284,940 ns in round 2 on lane 2's own turn.

On a scratch build of the mutated bench of sign-off's draw, the run passes without a mutant and fails with mutant 13, since the dropped result leaves its feature unfinished::

    BENCH FAIL 3683034.0 ns bench: no packet for frame 2 within 221024 cycles of its end

This catch follows from today's cycle counts, as the relay run's did before the lanes' starts were spaced. A change to the fetch engine's or the lanes' timing can let mutant 13 survive again, and the run cannot tell, since the bench sees only the ports.

Survivors
---------

Each of the other five was read against its line of RTL, with every output counted in every cycle, valid or not.

* 12, bit 16 of lane 1's warp register ``bottom`` taking 1 while ``patch_valid`` is low. The register loads in every cycle of a beat, and the interpolation stages and the error sums take a beat only in the cycles that follow its load, so a value held between beats is never used.
* 15, lane 2's accumulator ``busy`` stuck at 1. It only keeps the datapath clock gate open. The Hessian and error sums have their own enables from the beat flags, and the free-running pipeline registers are loaded again before any beat reaches a sum.
* 18, ``partial_valid`` of lane 2's first solve product stuck at 1. Stale addends then enter the total in the first three cycles of a solve and after its last product. The first product of each pass replaces the total (steps 0 and 2), and the determinant (step 5) and the numerators (step 9) are taken before any later addend lands.
* 24, the constant bit 0 of a carry row ANDed with the constant row (bit 11, and the sign at bit 20) in the compressor of an 11-bit gradient squarer. The majority bit it feeds is otherwise always 0, so inverting it adds 2 to the square. ``pxx`` and ``pyy`` take bits 10 up, and a square lies 1,022 or 1,023 above a multiple of 1,024 for no integer, since a square is 0 or 1 modulo 4.
* 26, the -2 case of the radix-4 digit over bits 35 to 33 of the RANSAC multiplier's recoded factor. Factor ranges in the RANSAC section of the algorithms document show that digit is always 0.

Run
---

The repeat run took about 8 s of CPU on the RTL and 11 s on the mutated bench's netlist, which puts the sign-off bench's eleven runs further over the 40 s it asks for.
