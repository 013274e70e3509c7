Runs
====

One row for each run that decided something. Slacks are at the SS corner
(0.63 V, 100 C) against the 0.833 ns clock with OCV and uncertainty, by ideal
clocks until a tree is built, and are estimates while the SRAMs have only
typical views. Area is the standard-cell area without macros. A dash means
that the stage did not measure the figure. Each record is in the file named
in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - rev
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - 9cd2b65, d7069fa, 7efbbc1
     - gmc_slice
     - A
     - synthesis
     - -52
     - -5,354
     - -
     - -
     - -
     - 5,344
     - ``synth-first.rst``
   * - synth-1
     - 9cd2b65, d7069fa, 7efbbc1
     - gmc_dist
     - A
     - synthesis
     - -141
     - -7,192
     - -
     - -
     - -
     - 7,345
     - ``synth-first.rst``
   * - synth-1
     - 9cd2b65, d7069fa, 7efbbc1
     - gmc_top
     - A
     - synthesis
     - +2
     - 0
     - -
     - -
     - -
     - 503
     - ``synth-first.rst``
   * - place-1
     - 24915d9
     - gmc_slice
     - A
     - placement
     - -31.4
     - -123
     - -
     - 0
     - -
     - 6,337
     - ``place-first.rst``
   * - place-1
     - 24915d9
     - gmc_dist
     - A
     - placement
     - -7.3
     - -13
     - -
     - 0
     - -
     - 8,207
     - ``place-first.rst``
   * - place-1
     - 24915d9
     - gmc_top
     - A
     - placement
     - -647.2
     - -41,277
     - -
     - 0
     - -
     - -
     - ``place-first.rst``
   * - place-1
     - 24915d9
     - gmc_slice
     - B
     - placement
     - -101.6
     - -809
     - -
     - 0
     - -
     - 6,337
     - ``place-first.rst``
   * - place-1
     - 24915d9
     - gmc_dist
     - B
     - placement
     - +3.9
     - 0
     - -
     - 0
     - -
     - 8,207
     - ``place-first.rst``
   * - place-1
     - 24915d9
     - gmc_top
     - B
     - placement
     - -579.5
     - -36,622
     - -
     - 0
     - -
     - -
     - ``place-first.rst``
   * - place-pins
     - b61799d
     - gmc_top
     - A
     - placement
     - -966
     - -47,100
     - -
     - 0
     - -
     - -
     - ``slice-pin-edge.rst``
   * - place-2
     - 1151052
     - gmc_slice
     - A
     - placement
     - -38.6
     - -109
     - -
     - 0
     - -
     - 6,380
     - ``top-transport.rst``
   * - place-2
     - 1151052
     - gmc_dist
     - A
     - placement
     - -7.3
     - -13
     - -
     - 0
     - -
     - 8,207
     - ``top-transport.rst``
   * - place-2
     - 1151052
     - gmc_top
     - A
     - placement
     - -5.4
     - -5
     - -
     - 0
     - -
     - 1,013
     - ``top-transport.rst``
   * - place-2
     - 1151052
     - gmc_slice
     - B
     - placement
     - -25.3
     - -718
     - -
     - 0
     - -
     - 6,380
     - ``top-transport.rst``
   * - place-2
     - 1151052
     - gmc_dist
     - B
     - placement
     - +3.9
     - 0
     - -
     - 0
     - -
     - 8,207
     - ``top-transport.rst``
   * - place-2
     - 1151052
     - gmc_top
     - B
     - placement
     - +11.2
     - 0
     - -
     - 0
     - -
     - 1,013
     - ``top-transport.rst``
   * - route-1
     - 2959ae4
     - gmc_slice
     - A
     - GDS
     - +14.8
     - 0
     - +12.7
     - 0
     - 0
     - -
     - ``route-first.rst``
   * - route-1
     - 2959ae4
     - gmc_dist
     - A
     - GDS
     - +5.8
     - 0
     - +14.2
     - 0
     - 0
     - -
     - ``route-first.rst``
   * - route-1
     - 2959ae4
     - gmc_slice
     - B
     - GDS
     - +10.7
     - 0
     - +12.8
     - 0
     - 0
     - -
     - ``route-first.rst``
   * - route-1
     - 2959ae4
     - gmc_dist
     - B
     - GDS
     - +19.5
     - 0
     - +13.6
     - 0
     - 0
     - -
     - ``route-first.rst``
   * - route-top-1
     - 1690c60
     - gmc_top
     - A
     - GDS
     - +55.8
     - 0
     - +5.2
     - 0
     - 0
     - 2,278
     - ``route-first.rst``
   * - route-top-1
     - 1690c60
     - gmc_top
     - B
     - GDS
     - +47.6
     - 0
     - +2.2
     - 0
     - 0
     - 2,378
     - ``route-first.rst``
   * - route-2
     - 2376923
     - gmc_top
     - A
     - GDS
     - -35.4
     - -2,298
     - +4.6
     - 0
     - 0
     - -
     - ``route-first.rst``
   * - route-2
     - 2376923
     - gmc_top
     - B
     - GDS
     - +4.6
     - 0
     - +11.2
     - 0
     - 0
     - -
     - ``route-first.rst``
   * - route-3
     - c4cbf0c
     - gmc_top
     - A
     - GDS
     - +27.4
     - 0
     - +4.9
     - 0
     - 0
     - -
     - ``route-eco.rst``
   * - route-3
     - c4cbf0c
     - gmc_top
     - B
     - GDS
     - +26.0
     - 0
     - +1.7
     - 0
     - 0
     - -
     - ``route-eco.rst``
   * - route-4
     - 295bf16
     - gmc_top
     - A
     - GDS
     - +17.4
     - 0
     - +1.4
     - 0
     - 0
     - -
     - ``ir-first.rst``
   * - route-4
     - 295bf16
     - gmc_top
     - B
     - GDS
     - +13.8
     - 0
     - +5.1
     - 0
     - 0
     - -
     - ``ir-first.rst``
   * - signoff-slice-2
     - fb857cf
     - gmc_slice
     - A
     - sign-off (PASS)
     - +19.8
     - 0
     - +13.2
     - -
     - 0
     - 6,983
     - ``signoff-whole.rst``
   * - signoff-hub-A
     - a8cb1f5
     - gmc_dist
     - A
     - sign-off (FAIL)
     - +19.9
     - 0
     - +7.1
     - -
     - 0
     - 9,304
     - ``signoff-whole.rst``
   * - route-5
     - 79b30c2
     - gmc_top
     - A
     - GDS
     - +26.6
     - 0
     - +1.8
     - 0
     - 0
     - -
     - ``signoff-whole.rst``
   * - route-5
     - 79b30c2
     - gmc_top
     - B
     - GDS
     - +42.1
     - 0
     - +8.7
     - 0
     - 0
     - -
     - ``signoff-whole.rst``
   * - signoff-top-A
     - 1cc17f9
     - gmc_top
     - A
     - sign-off (FAIL)
     - -0.8
     - -0.8
     - -
     - -
     - 0
     - -
     - ``signoff-whole.rst``
   * - signoff-top-eco
     - 79b30c2
     - gmc_top
     - A
     - sign-off slack only
     - +9.7
     - 0
     - +7.2
     - -
     - -
     - -
     - ``signoff-whole.rst``
   * - route-6
     - 2d4b0bd
     - gmc_slice
     - A
     - GDS
     - +10.7
     - 0
     - +13.3
     - 0
     - 0
     - -
     - ``revb-frozen.rst``
   * - route-6
     - 2d4b0bd
     - gmc_dist
     - A
     - GDS
     - +13.1
     - 0
     - +14.8
     - 0
     - 0
     - -
     - ``revb-frozen.rst``
   * - route-6
     - 08f4b26
     - gmc_top
     - A
     - GDS
     - +28.1
     - 0
     - +10.6
     - 0
     - 0
     - -
     - ``revb-frozen.rst``
   * - route-6
     - 2d4b0bd
     - gmc_slice
     - B
     - GDS
     - +1.7
     - 0
     - +10.4
     - 0
     - 0
     - -
     - ``revb-frozen.rst``
   * - route-6
     - 2d4b0bd
     - gmc_dist
     - B
     - GDS
     - +8.7
     - 0
     - +11.5
     - 0
     - 0
     - -
     - ``revb-frozen.rst``
   * - route-6
     - 08f4b26
     - gmc_top
     - B
     - GDS
     - +24.0
     - 0
     - +11.2
     - 0
     - 0
     - -
     - ``revb-frozen.rst``
   * - frozen-trial-1
     - f12f47b
     - gmc_slice
     - B
     - global route (failed: A's chain order)
     - -
     - -
     - -
     - 24% of die
     - -
     - -
     - ``revb-frozen.rst``
   * - frozen-trial-2
     - f12f47b
     - gmc_dist
     - B
     - detailed route (86 violations)
     - -
     - -
     - -
     - 0
     - 86
     - -
     - ``revb-frozen.rst``
   * - ci-fresh
     - a4c3d39
     - all
     - A, B
     - CI (1 of 20 steps failed)
     - -1.6 (hub B)
     - -
     - -
     - 0
     - 0
     - -
     - ``ci-fresh.rst``
   * - ci-fresh-2
     - daad4ec
     - all
     - A, B
     - CI (21 of 21 steps passed)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ci-fresh.rst``
   * - ci-fresh-3
     - 4e1e30d
     - all
     - A, B
     - CI (21 of 21 steps passed)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ci-fresh.rst``
   * - signoff-slice-final
     - 2d4b0bd
     - gmc_slice
     - A
     - sign-off (PASS)
     - +16.2
     - 0
     - +13.0
     - -
     - 0
     - 7,028.9
     - ``signoff-final.rst``
   * - signoff-top-slack-1
     - 2d4b0bd
     - gmc_top
     - A
     - sign-off slack only (FAIL)
     - +30.2
     - 0
     - -0.5
     - -
     - -
     - 1,710.8
     - ``signoff-final.rst``
   * - signoff-top-slack-2
     - 08f4b26
     - gmc_top
     - A
     - sign-off slack only
     - +29.8
     - 0
     - +5.4
     - -
     - -
     - -
     - ``signoff-final.rst``
   * - signoff-hub-final-2
     - 2d4b0bd
     - gmc_dist
     - A
     - sign-off (PASS)
     - +31.2
     - 0
     - +12.6
     - -
     - 0
     - 9,458.9
     - ``signoff-final.rst``
   * - top-edge-rails
     - e61da3b
     - gmc_top
     - A
     - routing, sign-off IR only
     - +22.6
     - 0
     - +10.9
     - 0
     - 0
     - -
     - ``top-edge-rails.rst``
   * - top-edge-rails
     - e61da3b
     - gmc_top
     - B
     - routing
     - +20.6
     - 0
     - +10.8
     - 0
     - 0
     - -
     - ``top-edge-rails.rst``
   * - signoff-slice-b-final
     - 2d4b0bd
     - gmc_slice
     - B
     - sign-off (PASS)
     - +17.7
     - 0
     - +6.2
     - -
     - 0
     - 6,919.6
     - ``signoff-final.rst``
   * - signoff-slice-final-2
     - fd4d566
     - gmc_slice
     - A
     - sign-off (PASS), rebuilt folder
     - +16.2
     - 0
     - +13.0
     - -
     - 0
     - 7,028.9
     - ``signoff-final.rst``
   * - signoff-hub-final-3
     - fd4d566
     - gmc_dist
     - A
     - sign-off (PASS), rebuilt folder
     - +31.2
     - 0
     - +12.6
     - -
     - 0
     - 9,458.9
     - ``signoff-final.rst``
   * - signoff-top-final-3
     - fd4d566
     - gmc_top
     - A
     - sign-off (OPEN on the tool row only)
     - +11.4
     - 0
     - +10.1
     - -
     - 0
     - 1,791.7
     - ``signoff-final.rst``
   * - signoff-slice-b-final-2
     - 917f879
     - gmc_slice
     - B
     - sign-off (PASS), rebuilt folder
     - +17.7
     - 0
     - +6.2
     - -
     - 0
     - 6,919.6
     - ``signoff-final.rst``
   * - signoff-hub-b-final-2
     - 917f879
     - gmc_dist
     - B
     - sign-off (PASS), rebuilt folder
     - +30.8
     - 0
     - +10.5
     - -
     - 0
     - 9,463.8
     - ``signoff-final.rst``
   * - signoff-top-b-final-1
     - a1b6095
     - gmc_top
     - B
     - sign-off (OPEN on the tool row only)
     - +12.6
     - 0
     - +6.7
     - -
     - 0
     - 1,737.5
     - ``signoff-final.rst``
   * - signoff-hub-b-final
     - 2d4b0bd
     - gmc_dist
     - B
     - sign-off (figures recorded, verdict not read)
     - +30.8
     - 0
     - +10.5
     - -
     - 0
     - 9,463.8
     - ``signoff-final.rst``
   * - signoff-top-final-1
     - 08f4b26
     - gmc_top
     - A
     - sign-off (ended with the session; IR open on a layout fault)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff-final.rst``
   * - signoff-top-final-2
     - e61da3b
     - gmc_top
     - A
     - sign-off (stopped; electrical failed on one pin)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff-final.rst``
   * - signoff-top-slack-3
     - 221fe66
     - gmc_top
     - A
     - sign-off slack and electrical only
     - +11.4
     - 0
     - +10.1
     - -
     - -
     - -
     - ``signoff-final.rst``
   * - signoff-top-b-slack-3
     - 221fe66
     - gmc_top
     - B
     - sign-off slack, electrical and frozen only
     - +12.6
     - 0
     - +6.7
     - -
     - -
     - -
     - ``signoff-final.rst``
   * - make-signoff-1 slice
     - 7059762
     - gmc_slice
     - A
     - sign-off (PASS), clean checkout
     - +16.2
     - 0
     - +13.0
     - -
     - 0
     - 7,028.9
     - ``make-signoff-1.rst``
   * - make-signoff-1 hub
     - 7059762
     - gmc_dist
     - A
     - sign-off (PASS), clean checkout
     - +31.2
     - 0
     - +12.6
     - -
     - 0
     - 9,458.9
     - ``make-signoff-1.rst``
   * - make-signoff-1 slice B
     - 7059762
     - gmc_slice
     - B
     - sign-off (PASS), clean checkout
     - +17.7
     - 0
     - +6.2
     - -
     - 0
     - 6,919.6
     - ``make-signoff-1.rst``
   * - make-signoff-1 hub B
     - 7059762
     - gmc_dist
     - B
     - sign-off (PASS), clean checkout
     - +30.8
     - 0
     - +10.5
     - -
     - 0
     - 9,463.8
     - ``make-signoff-1.rst``
   * - make-signoff-1 top
     - 7059762
     - gmc_top
     - A
     - sign-off (OPEN on the tool row only), clean checkout
     - +11.4
     - 0
     - +10.1
     - -
     - 0
     - 1,791.6
     - ``make-signoff-1.rst``
   * - make-signoff-1 top B
     - 7059762
     - gmc_top
     - B
     - sign-off (OPEN on the tool row only), clean checkout
     - +12.6
     - 0
     - +6.7
     - -
     - 0
     - 1,737.5
     - ``make-signoff-1.rst``
   * - ir-retry-3
     - 7059762
     - gmc_top
     - A, B
     - sign-off IR check only (OPEN on the tool rows)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top-ir-grid.rst``
   * - partition-shortfall-1
     - 2d4b0bd layouts
     - gmc_slice, gmc_dist
     - A, B
     - views' setup shortfall (slice none; hub up to 25.5 ps A, 18.1 ps B)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``handoff-views.rst``
   * - make-signoff-2 slice
     - b2f63a2
     - gmc_slice
     - A
     - sign-off (PASS), release run
     - +16.2
     - 0
     - +13.0
     - -
     - 0
     - 7,028.9
     - ``make-signoff-2.rst``
   * - make-signoff-2 hub
     - b2f63a2
     - gmc_dist
     - A
     - sign-off (PASS), release run
     - +31.2
     - 0
     - +12.6
     - -
     - 0
     - 9,458.9
     - ``make-signoff-2.rst``
   * - make-signoff-2 slice B
     - b2f63a2
     - gmc_slice
     - B
     - sign-off (PASS), release run
     - +17.7
     - 0
     - +6.2
     - -
     - 0
     - 6,919.6
     - ``make-signoff-2.rst``
   * - make-signoff-2 hub B
     - b2f63a2
     - gmc_dist
     - B
     - sign-off (PASS), release run
     - +30.8
     - 0
     - +10.5
     - -
     - 0
     - 9,463.8
     - ``make-signoff-2.rst``
   * - make-signoff-2 top
     - b2f63a2
     - gmc_top
     - A
     - sign-off (OPEN on the tool row only), release run
     - +11.4
     - 0
     - +10.1
     - -
     - 0
     - 1,791.6
     - ``make-signoff-2.rst``
   * - make-signoff-2 top B
     - b2f63a2
     - gmc_top
     - B
     - sign-off (OPEN on the tool row only), release run
     - +12.6
     - 0
     - +6.7
     - -
     - 0
     - 1,737.5
     - ``make-signoff-2.rst``
   * - ir-retry-4
     - 5a97260
     - gmc_top
     - A, B
     - sign-off IR check only (fails as in the release run)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top-ir-pins.rst``
   * - ir-pins-1
     - 5a97260 tops, b43609d abstracts
     - gmc_top
     - A, B
     - sign-off IR check only (A 1.84%, B 2.36% at the top's cells)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top-ir-pins.rst``
   * - ir-grid-1
     - b43609d
     - gmc_top
     - A, B
     - sign-off IR check only (A 0.99%, B 1.28%)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top-ir-pins.rst``
   * - signoff-grid-1 slice
     - b43609d
     - gmc_slice
     - A
     - sign-off (PASS)
     - +16.2
     - 0
     - +13.0
     - -
     - 0
     - 7,028.9
     - ``signoff-grid.rst``
   * - signoff-grid-1 hub
     - 5a97260, inputs as at b43609d
     - gmc_dist
     - A
     - sign-off (PASS)
     - +31.2
     - 0
     - +12.6
     - -
     - 0
     - 9,458.9
     - ``signoff-grid.rst``
   * - signoff-grid-1 top
     - b43609d
     - gmc_top
     - A
     - sign-off (PASS)
     - +36.0
     - 0
     - +2.3
     - -
     - 0
     - 1,735.1
     - ``signoff-grid.rst``
   * - signoff-grid-1 slice B
     - b43609d
     - gmc_slice
     - B
     - sign-off (PASS)
     - +17.7
     - 0
     - +6.2
     - -
     - 0
     - 6,919.6
     - ``signoff-grid.rst``
   * - signoff-grid-1 hub B
     - b43609d
     - gmc_dist
     - B
     - sign-off (PASS)
     - +30.8
     - 0
     - +10.5
     - -
     - 0
     - 9,463.8
     - ``signoff-grid.rst``
   * - signoff-grid-1 top B
     - b43609d
     - gmc_top
     - B
     - sign-off (PASS)
     - +47.8
     - 0
     - +4.0
     - -
     - 0
     - 1,683.1
     - ``signoff-grid.rst``
   * - make-signoff-3, first start
     - 014cb93
     - gmc_slice
     - A
     - sign-off (PASS, lock not compared), stopped
     - +16.2
     - 0
     - +13.0
     - -
     - 0
     - 7,028.9
     - ``make-signoff-3.rst``
   * - make-signoff-3 slice
     - 014cb93
     - gmc_slice
     - A
     - sign-off (PASS), release run
     - +16.2
     - 0
     - +13.0
     - -
     - 0
     - 7,028.9
     - ``make-signoff-3.rst``
   * - make-signoff-3 hub
     - 014cb93
     - gmc_dist
     - A
     - sign-off (PASS), release run
     - +31.2
     - 0
     - +12.6
     - -
     - 0
     - 9,458.9
     - ``make-signoff-3.rst``
   * - make-signoff-3 slice B
     - 014cb93
     - gmc_slice
     - B
     - sign-off (PASS), release run
     - +17.7
     - 0
     - +6.2
     - -
     - 0
     - 6,919.6
     - ``make-signoff-3.rst``
   * - make-signoff-3 hub B
     - 014cb93
     - gmc_dist
     - B
     - sign-off (PASS), release run
     - +30.8
     - 0
     - +10.5
     - -
     - 0
     - 9,463.8
     - ``make-signoff-3.rst``
   * - make-signoff-3 top
     - 014cb93
     - gmc_top
     - A
     - sign-off (PASS), release run
     - +36.0
     - 0
     - +2.3
     - -
     - 0
     - 1,735.1
     - ``make-signoff-3.rst``
   * - make-signoff-3 top B
     - 014cb93
     - gmc_top
     - B
     - sign-off (PASS), release run
     - +47.8
     - 0
     - +4.0
     - -
     - 0
     - 1,683.1
     - ``make-signoff-3.rst``
   * - make-signoff-4 slice
     - ef07c6d
     - gmc_slice
     - A
     - sign-off (PASS)
     - +16.2
     - 0
     - +13.0
     - -
     - 0
     - 7,028.9
     - ``make-signoff-4.rst``
   * - make-signoff-4 hub
     - ef07c6d
     - gmc_dist
     - A
     - sign-off (PASS)
     - +31.2
     - 0
     - +12.6
     - -
     - 0
     - 9,458.9
     - ``make-signoff-4.rst``
   * - make-signoff-4 slice B
     - ef07c6d
     - gmc_slice
     - B
     - sign-off (PASS)
     - +17.7
     - 0
     - +6.2
     - -
     - 0
     - 6,919.6
     - ``make-signoff-4.rst``
   * - make-signoff-4 hub B
     - ef07c6d
     - gmc_dist
     - B
     - sign-off (PASS)
     - +30.8
     - 0
     - +10.5
     - -
     - 0
     - 9,463.8
     - ``make-signoff-4.rst``
   * - make-signoff-4 top
     - ef07c6d
     - gmc_top
     - A
     - sign-off (FAIL: fast hold, port skew)
     - +18.9
     - 0
     - -13.0
     - -
     - 0
     - 1,722.8
     - ``make-signoff-4.rst``
   * - make-signoff-4 top B
     - ef07c6d
     - gmc_top
     - B
     - sign-off (PASS)
     - +15.4
     - 0
     - +8.0
     - -
     - 0
     - 1,717.2
     - ``make-signoff-4.rst``
   * - top-eco-1 judge, 10 ps hold margin
     - 5956349 with the ECO steps, uncommitted
     - gmc_top
     - A
     - sign-off slack and clocks only (pass)
     - +21.4
     - 0
     - +4.0
     - -
     - -
     - -
     - ``tops-eco.rst``
   * - top-eco-1 top
     - 1ba17b9
     - gmc_top
     - A
     - sign-off (PASS)
     - +3.8
     - 0
     - +12.4
     - -
     - 0
     - 1,803.5
     - ``tops-eco.rst``
   * - top-eco-1 top B
     - 1ba17b9
     - gmc_top
     - B
     - sign-off (PASS)
     - +12.3
     - 0
     - +11.0
     - -
     - 0
     - 1,781.7
     - ``tops-eco.rst``
   * - make-signoff-5 slice
     - 730e73b
     - gmc_slice
     - A
     - sign-off (PASS), release run
     - +16.2
     - 0
     - +13.0
     - -
     - 0
     - 7,028.9
     - ``make-signoff-5.rst``
   * - make-signoff-5 hub
     - 730e73b
     - gmc_dist
     - A
     - sign-off (PASS), release run
     - +31.2
     - 0
     - +12.6
     - -
     - 0
     - 9,458.9
     - ``make-signoff-5.rst``
   * - make-signoff-5 slice B
     - 730e73b
     - gmc_slice
     - B
     - sign-off (PASS), release run
     - +17.7
     - 0
     - +6.2
     - -
     - 0
     - 6,919.6
     - ``make-signoff-5.rst``
   * - make-signoff-5 hub B
     - 730e73b
     - gmc_dist
     - B
     - sign-off (PASS), release run
     - +30.8
     - 0
     - +10.5
     - -
     - 0
     - 9,463.8
     - ``make-signoff-5.rst``
   * - make-signoff-5 top
     - 730e73b
     - gmc_top
     - A
     - sign-off (PASS), release run
     - +3.8
     - 0
     - +12.4
     - -
     - 0
     - 1,803.5
     - ``make-signoff-5.rst``
   * - make-signoff-5 top B
     - 730e73b
     - gmc_top
     - B
     - sign-off (PASS), release run
     - +12.3
     - 0
     - +11.0
     - -
     - 0
     - 1,781.7
     - ``make-signoff-5.rst``
