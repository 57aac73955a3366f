Run r06: register names kept through synthesis
==============================================

The RTL proof of run r05 failed with 2,211 of 5,216 register next states
not proved. This run changed only the synthesis script (commit 03f03b6) and
ran the proof (``signoff run --only rtl``) on a database made straight from
the new synthesized netlist of the frozen RTL (commit 776def5). It was not
placed or routed by itself; run r10 carries the same netlist to GDS.

Diagnosis
---------

The points list of r05 read:

::

   unmatched registers u_capture.error_hold[0]
   ...
   differs registers u_filter.g_shadow[0].taps[10]

Three steps of synthesis broke the one-for-one match, and every register
fed by a missing or renamed one then failed too:

- The memory passes took the 8 low bits of each L1 angle register into the
  read port of the sine table, so 16 angle bits vanished and 36 flops were
  left without names.
- Memory sharing merged the updater's 4 x 56-bit arrays (``halved``,
  ``negative``, ``overflow``) into two wide words. The log's ``Merging
  ports 9, 10 (address 2'10)`` for ``u_updater.halved`` shows it. The
  netlist's ``halved[1][k]`` then held the RTL's ``halved[2][k]``, which
  explains all 203 differing shadow-tap points.
- Flat optimization merged the nine ``rst2_n`` copies into one and dropped
  ``u_loop.freq[3:0]``, which it proved constant.

Fix
---

Register arrays and the table are mapped to flops and logic before
flattening, every read register is marked keep after unread ones are
removed, and each flop is renamed after its register bit. Synthesis now
stops if any flop is left without a name; that guard was seen to fail with
the rename step taken out.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - rtl verdict
     - FAIL, 2,211 of 5,216 not proved
     - PASS, 7 of 7 items (490 s)
   * - unmatched, differing, one-sided points
     - 2,008, 203, 365
     - 0, 0, 0
   * - points left to random runs
     - 736 undecided
     - 653 (filter and rotator multipliers)
   * - flops, unnamed
     - 5,404, 36
     - 5,403, 0
   * - cells, Liberty area with macros
     - 51,337, 14,861 um2
     - 51,089, 14,824 um2
   * - worst setup slack after placement
     - -38.0 ps
     - -48.0 ps (read-back select into ``u_capture.sample_read``)

The proof notes that 653 of 17,268 compare points rest on 20,000 random
cycles, not on a full proof. The loss of 10 ps at placement is on the same
read-back select path as in r05, which later stages repair. The nine reset
copies and the four constant frequency bits now cost a few flops; removing
them would be an RTL change and was not made.
