Closure-20: stale template buffers, and start spacing trials
============================================================

A level could start on the template of a feature that had ended. The fix is in the fetch engine alone (commit 1dbbb35), so the lane keeps its RTL of commit 9290e82. Both levels were laid out again from an empty build folder (flow-21), and the top's flow had not finished at the stop.

Cause
-----

The lane counts the writes that reach each template buffer and calls the buffer complete at 81. It restarts the count at a first write to the buffer and clears it when a command that names the buffer ends. A template job whose feature ended first, for example with ``AXI_ERROR`` at level 1 while its level-0 template was in flight, fills its buffer, and no command ever clears that count. The fetch engine sent a level command once the first write of its template had left the fetch engine. When the next template into that buffer had waited behind the ended feature's job, its command followed its first write within a few cycles, the write still waited at the head of the lane's template FIFO, and the lane started the level on a buffer that still counted 81 from the old template. The level then read the old template while the new one was written over it.

Fix
---

* The fetch engine marks a template buffer stale when it gives the buffer a new job and no level that used its previous job has ended (``template_cleared``, set at the result of a level that named the buffer).
* A command for a stale buffer waits until every job given to the buffer has sent its last write (write index 80, ``last_template`` from the lane's write stage). The lane's write path holds at most three writes (the bus register and the two-entry template FIFO), so the first write of the new job has restarted the count by then, and the count reaches 81 only with the new template.
* Every other command goes out on the first write as before.

A first version (commit 77e3856) made every command wait for its template's last write. It kept a late template critical until it was whole, so its units went ahead of the switch window, and ``chain128`` gave a feature of 2,870 cycles (runs-77e). Commit 1dbbb35 replaced it.

Test
----

The ``orphan`` run of ``make sim`` makes this happen. Two frames of saddle points end every feature of the first round at level 2, and in the third round template reads of one frame meet SLVERR by chance (10 per mille of the template bursts, drawn by a hash that the case generator shares), so that 26 features end with ``AXI_ERROR`` at level 2 and 15 at level 1 before they use the template fetched for their next level. A template probe bound into every lane counts the template writes that enter the lane and those that reach its template SRAM, and fails the run when a level starts with a write to its buffer still in flight or with other than 81 writes stored since the buffer's last first write. On the fetch engine of 9290e82 the probe fails the run: lane 0 starts a level of round 3 on template buffer 0 with only the first write of its new template stored. On 1dbbb35 the run passes, with every round matching the model (orphan-1). The probe was shown to fail on a lane whose level start did not wait for a complete template (the relay run), and it passes the unchanged lane. The sign-off bench does not bind the probe, since it compiles only the top's bench files.

Trials
------

The switch and round misses that ``make sim`` lists (``early53``, ``switch17``, ``chain128``) come from level switches that meet. Starts are spaced by 240 cycles when their level-2 commands go out, but a command that a lane takes while its oldest feature runs level 0 starts only when that level ends, so those starts are not spaced at all. Each trial was a copy of the RTL in its own folder, run on twelve runs of ``make sim`` (the switch, early, moving-up, workload, in-step and chain runs).

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - Every command waits for its template's last write (77e3856, runs-77e)
     - as 9290e82 but ``chain128``: feature of 2,870 cycles, iteration of 173
   * - Starts spaced by 240 cycles at their predicted start, 813 cycles after the oldest's level-0 command for a command that the lane holds (trial-a)
     - ``switch17`` passes (89,980), but ``early2``, ``moveup5`` and ``moveup6`` miss the round budget (up to 90,218), ``chain`` iteration of 185 cycles
   * - The same with the pairs after the first nine alternating above and below, and the younger feature's other templates held until its level-2 window is granted (trial-b)
     - rounds of up to 90,638 cycles in six runs, ``chain`` iteration of 220 cycles
   * - Predicted starts spaced by 200 cycles (trial-c)
     - every switch, early and moving-up run passes (``switch17`` 89,682, ``early53`` 2,775), but ``chain`` iteration of 241 cycles, 83 of them waiting, and ``chain128`` 174
   * - The same with the alternating pair order (trial-d)
     - as trial-c, and ``chain128`` passes, but ``chain`` iteration of 241 cycles
   * - The stale-buffer rule alone (trial-e, commit 1dbbb35)
     - the figures of 9290e82 in all twelve runs
   * - The stale-buffer rule with predicted starts spaced by 200 cycles (trial-f)
     - ``chain`` feature of 2,967 cycles, ``chain128`` 2,858
   * - trial-f with the alternating pair order and the start taken when the oldest feature ends (trial-g)
     - ``chain`` 2,967, ``chain128`` 2,961, ``moveup6`` 2,803

A monitor in the fetch engine (dbg-1, on trial-g's RTL, ``chain``) showed why spacing the starts does not hold at the lanes' reset settings. With ``epsilon`` at 2 the levels end after one to five iterations, so the predicted starts are wrong and the lanes' switches still meet. In the first round three lanes reached a level-0 switch within 200 cycles of each other, and each still had 10 to 12 of its 16 window units to be granted 400 cycles later, while templates that the other lanes' levels waited for were served at the full rate. None of the variants was kept.

Layouts
-------

flow-21 built the lane of commit 1dbbb35 from an empty build folder (``make final-lane abstract-lane``, 79 minutes, lane-eco-15). Its RTL is that of 9290e82, and lane-signoff-25 gives SIGNOFF PASS with 29 checks and the figures of lane-eco-14: setup +0.176 ns at the slow corner, hold +0.068 ns at the fast corner, 17.23 mW. Its ECO round found one antenna net and was clean after one repair round. ``make antenna-check-lane`` finds no gate over the kit's limit of 200 (antenna-lane-3), and the lane's scan shift and the four-state reset simulation pass (scan-check-lane-20, xcheck-20). The top's function groups on the same RTL (fn-top-9) pass but for the mutants, 24 of 30 with the survivors of fn-top-8.

The top's flow took its synthesis and placement (``make place-top``) beside the lane's ECO round and then ran ``make -j2 final-top``. Its global route ended at setup -0.178 ns (``u_ransac.u_div.remainder[0]``, five endpoints) and hold +0.050 ns after repair, against -0.011 ns on flow-20's top, and its first detailed route ended with no violation and no antenna net after its repair rounds (about three hours after its clock tree began). Its ECO round read setup at -0.660 ns and hold at -0.049 ns on its own extraction, sized and buffered 5,941 cells on 11,787 nets to an estimated +0.151 ns and +0.029 ns, and was in the detailed route of those nets when the run was stopped, because neither that round nor the last stage after it could end in the session's time, so no sign-off, own check or hand-off view covers a top of 1dbbb35. The last finished top layout stays top-fix-10 of commit 489c51b, whose fetch engine misses the cycle budgets as the README states.

Unchecked and open
------------------

* ``early53`` (feature of 2,805 cycles), ``switch17`` (round of 90,439 cycles) and ``chain128`` (iteration of 208 cycles) stay listed misses, with the causes that the specification now gives in its Read arbitration, Iteration and Round sections.
* No top of 1dbbb35 finished its flow, so the top's sign-off, the own checks at the top and flat (flat timing, clock report, layout check, scan shift of the top and the flat block, strict antenna and TopMetal2 space checks), the hand-off views and the layout picture were not run on the head's RTL. The sign-off command's DRC has not run on a top of 9290e82 or 1dbbb35.
* The template probe runs only in ``make sim``; the sign-off bench, its gate-level simulation and its mutant runs do not bind it.
* No run was made of the three literal inputs that showed the stale buffer elsewhere (a chance of 0.3 on one feature's template bursts, 0.05 on any read of one feature, 0.1 at a constant latency). At a chance of 0.3 on one feature's template bursts the bench did not fail at seeds 1 to 4 on 9290e82, so the ``orphan`` case errs template bursts of a whole frame at a lower chance instead.
* ci-22 (``.ci/run`` on a clean clone of 022f9c6, beside the top's flow on 8 threads) failed: the top's control mutants reached 13 of 20 against the bar of 14, since mutant 99 (lane 0's template FIFO write pointer taken as 0 in its clock gate enables) survived where fn-top-9 had set it aside after a proof that it shows only with the gate's test pin raised. ci-22's mutant folder holds no proof at all. The same mutant group, run alone in the same clone beside the top's flow (mut-1, 1,642 s), set mutant 99 aside again and passed the control bar, so the proof did not run under ci-22's load; ci-23, on commit de70440 with nothing else running, failed the same way: the yosys model for the proofs was built, but its ABC conversion (``proof.aig``) was not written and every proof log is empty. The top's ``patience`` went from 4 to 8 in commit 2c9a3c5, and ci-24 on a clean clone of that commit it passed in 31 minutes 1 second, with the top's mutant proofs run and mutant 99 set aside.

