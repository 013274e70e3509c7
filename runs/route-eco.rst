Top ECO on the routed layout
============================

Rebuilt from a clean build folder at commit 8e4898e, every partition came
out with the slacks of route-1 to the tenth of a picosecond, but the top of
revision A missed setup by 138.2 ps (TNS -10,554 ps) instead of the 35.4 ps
of route-2. The worst paths were no longer the ``rsp_data`` outputs but the
``quota`` bus from the hub to the far slices:

.. code-block:: text

      330.3  330.3   clock network delay (propagated)
      424.1  754.4 ^ u_dist/quota[8] (gmc_dist)
       67.5  822.0 ^ load_slew16810/Y (BUFx2_ASAP7_75t_R)
      ...          (seven more buffers)
       12.4 1271.0 ^ u_slice3/quota[8] (gmc_slice)
     -138.2   slack (VIOLATED)

Before the timing repair on global routes the same layout read -0.3 ps. The
repair put 9,443 buffers on nets into and over the partitions, and its setup
pass then reported +32 ps on its estimates. Legalization moved those buffers
into the channels, far from where the repair had priced them, and the
incremental global route took the quota nets round the partitions, so the
gain turned into a loss of 140 ps.

Fix
---

The top now routes globally without repair, routes in detail, and then
repairs the routed layout in an ECO stage (commit c4cbf0c):

- slew and capacitance, priced by the stage's own extraction, which put 7
  buffers on the four ``ret_data`` nets over their limit (up to 367 ps
  against 304 ps) and their neighbours
- hold, judged on that extraction written to SPEF and read back, so that the
  fast corner has its wires as in the final report
- after each repair, every net on a new, resized or moved cell loses its
  wires and is routed again around the rest

Priced on the extraction of the session alone, the hold repair saw no
violation and the final report still read -0.7 ps. Priced on the SPEF, the
slew repair buffered 336 nets for edge rate and cost 49 ps of setup. The
two-step order avoids both.

.. list-table::
   :header-rows: 1

   * - top, revision A
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - slew violations
     - router violations
   * - repair on global routes (old flow)
     - -138.2
     - +31.3
     - +10.1
     - 0
     - 0
   * - no repair on global routes
     - +27.6
     - +11.2
     - -0.7
     - 4
     - 0
   * - ECO stage (route-3)
     - +27.4
     - +23.1
     - +4.9
     - 0
     - 0

Revision B with the same flow: +26.0 ps setup, +1.7 ps hold at FF, no
violations. The ECO stage put 7 slew buffers and 575 hold buffers into
revision A (1,114 nets routed again) and 5 and 362 into revision B (795),
with no router violation left. The hold repair pads every near miss to zero
margin, which explains the count. The gating check of the five root gates
reads +88.8 to +125.8 ps setup at SS and +236.2 to +278.6 ps hold at FF in
both revisions.

Not run here: sign-off on the new top layout, and flat timing.
