Release run of release 1.2
==========================

``make signoff`` was run once on commit 730e73b, the release commit of
release 1.2, in a new clone beside the locked limits with a new build
folder, on the 15-core machine (make-signoff-5). It rebuilt both revisions
from the checkout to GDS, the top's ECO stage included, ran the sign-off
command on the six configurations one at a time with ``--record``,
partitions first, and ran the project's own checks and the hand-off check.
It took 4 h 56 min (2026-12-24 21:33 to 2026-12-25 02:29 UTC), and every
one of its 31 steps passed. **All six configurations give SIGNOFF PASS**, so
the design is signed off by the project's rule.

Commit 730e73b holds the register handshake fix (551a24d), the top's ECO
stage of 1ba17b9 with the comment fix of 2df0365, the records of top-eco-1
and a change to the interface's text; no layout input changed after
2df0365. Every slack, drop, power and cell count below equals that of
make-signoff-4 for the partitions and of top-eco-1 for the tops, and
``--record`` changed no line of ``runs/signoff.csv``. The feed points
written again are those committed. Nothing outside the flow was run on the
layouts: no ECO script or patch stands outside it.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - rev
     - verdict
     - setup / hold (ps)
     - port skew (ps)
     - IR drop VDD / VSS
     - time
   * - ``gmc_slice``
     - A
     - PASS
     - +16.2 / +13.0
     - 8.7
     - 0.653% / 0.737%
     - 2,132 s
   * - ``gmc_dist``
     - A
     - PASS
     - +31.2 / +12.6
     - 11.8
     - 0.594% / 0.518%
     - 3,875 s
   * - ``gmc_slice_b``
     - B
     - PASS
     - +17.7 / +6.2
     - 9.7
     - 0.833% / 0.894%
     - 2,180 s
   * - ``gmc_dist_b``
     - B
     - PASS
     - +30.8 / +10.5
     - 19.2
     - 0.983% / 0.902%
     - 3,845 s
   * - ``gmc_top``
     - A
     - PASS
     - +3.8 / +12.4
     - 28.1
     - 1.149% / 1.088%
     - 2,637 s
   * - ``gmc_top_b``
     - B
     - PASS
     - +12.3 / +11.0
     - 34.8
     - 1.146% / 1.241%
     - 2,419 s

The verdict line and the worst setup, worst hold and port clock skew items
of each report:

.. code-block:: text

   SIGNOFF PASS gmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS pass 0.01617 ns (at least 0), fill_wr_valid[1] to fill_data[37]$_DFFE_PP_/D
   hold/func/FF pass 0.013024 ns (at least 0), ret_data[385]$_DFFE_PP_/QN to ret_data[322]$_DFFE_PP_/SI
   port_skew/func/SS/clk pass 0.0078437 ns (at most 0.04165), ret_data[375]$_DFFE_PP_/CLK at 0.2313, mean 0.2235; 0 of 1201 port registers over
   SIGNOFF PASS gmc_dist: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   output_setup/func/SS pass 0.031161 ns (at least 0), u_return.rsp_data[1378]$_DFF_P_/QN to rsp_data[1378]
   hold/func/FF pass 0.012572 ns (at least 0), ret_data[66] to u_return.bank_data[0][66]$_DFF_P_/D
   port_skew/func/SS/clk pass 0.011804 ns (at most 0.04165), u_return.rsp_data[1179]$_DFF_P_/CLK at 0.2331, mean 0.2213; 0 of 11054 port registers over
   SIGNOFF PASS gmc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   output_setup/func/SS pass 0.0177 ns (at least 0), g_bank[1].u_bank.u_miss.miss_req_entry[2]$_SDFFE_PP0P_/QN to miss_req_entry[6]
   hold/func/FF pass 0.006246 ns (at least 0), quota[15] to quota_q[15]$_SDFF_PP0_/D
   port_skew/func/SS/clk pass 0.009621 ns (at most 0.04165), fill_data[233]$_DFFE_PP_/CLK at 0.2376, mean 0.228; 0 of 1201 port registers over
   SIGNOFF PASS gmc_dist_b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   setup/func/SS pass 0.03084 ns (at least 0), seq_client[0] to u_order.g_row[6].g_column[7].g_pair.above_q$_DFF_P_/D
   hold/func/FF pass 0.010522 ns (at least 0), ret_data[260] to u_return.bank_data[1][4]$_DFF_P_/D
   port_skew/func/SS/clk pass 0.019217 ns (at most 0.04165), u_return.bank_data[2][233]$_DFF_P_/CLK at 0.2428, mean 0.2236; 0 of 11054 port registers over
   SIGNOFF PASS gmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS pass 0.003805 ns (at least 0), miss_ready to u_clock_gating.slice_hold[1]$_DFF_P_/D
   hold/func/FF pass 0.012351 ns (at least 0), fill_data[20] to u_fill_receiver.data[20]$_DFFE_PP_/D
   port_skew/func/SS/clk pass 0.028119 ns (at most 0.04165), u_fill_receiver.data[104]$_DFFE_PP_/CLK at 0.5597, mean 0.5315; 0 of 709 port registers over
   SIGNOFF PASS gmc_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   setup/func/SS pass 0.012261 ns (at least 0), tri1_req_valid to u_client_ports.cli_addr[39]$_DFFE_PP_/D
   hold/func/FF pass 0.011013 ns (at least 0), dist_quota[10]$_DFF_P_/QN to u_fill_receiver.fill_wr_data[312]$_DFF_P_/SI
   port_skew/func/SS/clk pass 0.034835 ns (at most 0.04165), u_client_ports.wake[4]$_DFF_P_/CLK at 0.536, mean 0.5012; 0 of 709 port registers over

Own checks
----------

.. code-block:: text

   route-revision-A/B  ROUTE CHECK PASS; top routed +9.0 / +17.2 (A), +13.5 / +20.2 (B)
   equivalence         PASS equiv-gmc_slice, equiv-gmc_dist, equiv-gmc_top (final netlists)
   reset-x             checks 634, unknowns 0, beats 8
   scan-shift-A/B      SHIFT PASS 8 chains, 8 chains, 45 chains; each broken run fails
   vt-share-A          PASS vt_share: SLVT 6.73% of 269824 cells, at most 25%
   vt-share-B          PASS vt_share: SLVT 6.52% of 262885 cells, at most 25%
   floorplan-A/B       FLOORPLAN CHECK PASS
   idle-power-A        PASS 8.8% of full load (14.542 of 164.969 mW)
   idle-power-B        PASS 9.0% of full load (14.740 of 163.906 mW)
   top-ir-A            1.279% VDD, 1.229% VSS;  B 1.287%, 1.558%
   flat-timing-A       registers +34.7 ps setup, +13.0 ps hold; u_dist boundary setup +90.2
   flat-timing-B       registers +30.1 ps setup, +8.8 ps hold; u_dist boundary setup +58.2
   handoff-check       PASS ports, pins, outline, timing

After the run, ``make port-slack`` (both revisions) read the tops' runs and
gave the port budget tables of the integration notes unchanged, and
``make port-clocks`` (both revisions) on the run's layouts gave the port
registers' clock arrival tables there unchanged.

Machine
-------

Memory in use peaked at 38.5 GB (9.9 GB available) at 01:56 UTC, during
revision B's top run with revision B's idle power runs beside it. The run
took 35 minutes longer than make-signoff-4 (4 h 21 min): each partition
run took 276 to 882 s longer, for reasons not looked into.

Not run
-------

- ``signoff run --release`` on any level, a chip-level DRC or trial route.
- The local fresh-clone CI on this commit.
