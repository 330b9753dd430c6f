Closure-18: level commands timed from the data that have arrived
=================================================================

Three runs added to ``make sim`` for the conditions of the cycle budgets (``workload160`` at a latency drawn from 1 to 64 cycles, ``instep2`` and ``moveup6`` at 64 cycles, all at 160 rows with ``epsilon`` at 0) failed the feature budget on the fetch engine of commit 638e61b with 2,863, 2,808 and 2,808 cycles, beside the ``moveup``, ``moveup2`` and ``drift`` runs that already failed it. This record gives the cause, the change to the fetch engine and the runs on the layouts rebuilt with it.

Cause
-----

At a level switch the command waited after the ninth grant until the ninth pair's write bound fell to 124 cycles, 34 to 51 cycles in the slow features. Three things kept the bound high.

* It stood still in every cycle in which ``m_axi_rready`` was low with units in flight. The lanes' buffers of ten entries fill when a lane's units return close together (at a drawn latency, or because a switch's nine pairs are paced at 18 cycles against the write bus's 20), and while one lane's buffer holds the port every lane's bound stood still, although the write buses went on writing. In a traced switch of ``moveup2`` at a drawn latency the ninth pair's bound at its grant was 163 cycles, and the pair was written 119 cycles after that grant, its pairs 20 cycles apart from the first one on.
* The bound of each unit is formed from a latency of 64 cycles and does not fall when the data come sooner.
* Prefetches for the lane's next feature, granted shortly before the switch, are written ahead of the switch window and hold up every pair of it.

Fix
---

* Each unit in flight keeps its own term (``flight_term``, with ``flight_after`` and ``flight_window``). The terms stand still in a port stall, as before. When a unit's last beat arrives its term is dropped and ``landed_bound``, which counts down in every cycle, becomes at least 28 cycles (window) or 40 (template) plus the paces of the units granted after it. A window row pair is written 17 cycles after its last beat with the write bus free (measured in fetch-trial-1 over 5,307 pairs).
* ``switch_ready`` compares the lane's bound less 20 cycles for each window pair granted after the ninth (``urgent_after``) with 124.
* A lane holds its younger feature's prefetches from 736 cycles into a level 2 or 1 of its oldest feature; the oldest feature's next template is not held.
* The largest of the six terms is taken from the registers of the cycle before, with that cycle's grant added back. Commit b8bc5b9 compared them in series on the grant's path, and the top's placement read -6.5 ns at ``u_fetch.u_request.write_bound`` before the run was stopped; at commit c1120a9 placement reads +1.347 ns.

The bound probe of ``make sim`` now also checks each switch's nine pairs against the bound that let its command go out. On a copy of the fetch engine with the landed window term at 0 it failed ``instep`` (235 of 256 switches late) and ``moveup2``.
