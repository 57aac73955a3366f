Run r08: ECO stage on the routed database of r05
================================================

Run r05 ended with setup -11.0 ps at SS, hold -8.9 ps at FF and 12 slew
misses up to 354 ps, all after routing. Hold had been repaired at global
route with a 5 ps margin, which routing used up. This run added the ECO
stage ``5_3_eco`` between detailed route and the final stage (commit
425381f) and ran it once on r05's routed database at 4 threads.

The stage extracts the routed block in a session of its own, repairs slew,
setup (5 ps margin) and hold (12 ps margin) with both corners loaded,
legalizes only new and resized cells, destroys the wires of the nets whose
pins changed and routes them again incrementally. It stops on any router
violation, and runs a second round only if misses remain.

Two traps were met on the way. Extracting in the same session as the router
rewrote every wire and dropped the router's patches, after which the
router found 1.6 million violations and crashed, so extraction now runs in
its own session. Clearing the guides of unchanged nets left the router at
about 100 violations, so every guide is kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - after the stage, flow
     - after the stage, sign-off timing
   * - setup, SS
     - -11.0 ps
     - +5.4 ps
     - +6.2 ps
   * - hold, FF
     - -8.9 ps
     - +11.3 ps
     - +8.1 ps (func and shift)
   * - slew misses, SS
     - 12 (354 ps)
     - 0
     - 0 (worst 314.6 ps)
   * - router violations
     - 0
     - 0
     -
   * - cells, area
     - 56,155, 7,524 um2
     - 57,509, 7,623 um2
     -
   * - hold buffers
     - 2.3% of cell area
     - 3.6%
     -

One round inserted 11 slew buffers and 1,343 hold buffers and resized 18
cells, and rerouted 1,279 nets in 1,376 s (12.0 GB). Only the timing group
of sign-off was run on the result. The leftover-hold mend, the retry on a
pin without access and the second round were not triggered, and the stop
on a router violation has not yet been seen to fire. Sign-off reads hold at
FF 3 ps worse than the flow, at an input-port path (``in_data[55]``).
