BOMET-TFM runs
==============

One row per run that decided something. Setup is the worst slack at the slow
corner and hold at the fast corner, both on the stage's own parasitics
(estimated up to global route, extracted after routing). Overflow counts
global-route edges over the adjusted capacity. Area is the die's. Commits are
those whose files the run read.

.. list-table::
   :header-rows: 1
   :widths: 16 10 9 11 9 9 9 10 7 10

   * - run
     - level
     - commit
     - stage reached
     - setup WNS, ns
     - setup TNS, ns
     - hold WNS, ns
     - overflow
     - DRC
     - area, mm2
   * - first placement, four lanes
     - partition
     - 0b4a66a
     - placement
     - +0.486
     - 0
     - -0.247
     - not run
     - not run
     - 0.862
   * - first placement, four lanes
     - top
     - 0b4a66a
     - placement
     - +0.143
     - 0
     - -0.253
     - not run
     - not run
     - 6.128
   * - LANES trial (``lanes_trial.rst``)
     - both
     - 17f6fcb
     - synthesis
     - see record
     -
     -
     -
     -
     -
   * - five lanes, routed (``tfm_part_layout.rst``)
     - partition
     - 007b779
     - GDS
     - +0.510
     - 0
     - +0.098
     - 0 (518 edges over adjusted, all with free tracks)
     - 0
     - 0.925
   * - sign-off r2 (``tfm_part_signoff.rst``)
     - partition
     - 007b779
     - whole sign-off
     - +0.560
     - 0
     - +0.099
     - 
     - 0
     - 0.925
   * - five lanes, routed (``bomet_tfm_layout.rst``)
     - top
     - 007b779
     - GDS
     - +0.052
     - 0
     - +0.083
     - 9,937 edges over adjusted
     - 0
     - 6.925
   * - second iteration, reshaped (``tfm_part_layout.rst``)
     - partition
     - ca63011
     - GDS
     - +0.452
     - 0
     - +0.101
     - 0 (1,163 edges over adjusted, all with free tracks)
     - 0
     - 0.931
   * - final sign-off (``tfm_part_signoff.rst``), SIGNOFF PASS
     - partition
     - ca63011
     - whole sign-off
     - +0.454
     - 0
     - +0.091
     -
     - 0
     - 0.931
   * - first top sign-off (``bomet_tfm_signoff.rst``)
     - top
     - 007b779
     - whole sign-off
     - +0.006
     - 0
     - +0.080
     -
     - not judged (GDS cells misplaced)
     - 6.925
   * - second iteration, resized (``bomet_tfm_layout.rst``)
     - top
     - ca63011
     - GDS
     - +0.169
     - 0
     - +0.072
     - 0 (11,503 edges over adjusted, all with free tracks)
     - 0
     - 6.605
   * - port buffers and ain wires (trial, not kept)
     - top
     - ca63011 and two stage edits
     - ECO route, stopped
     - -1.417 after route
     - -5.799
     - +0.063
     - 0
     - 7 to 14 markers in the ECO route
     - 6.605
   * - second top sign-off (``bomet_tfm_signoff.rst``)
     - top
     - ca63011
     - whole sign-off
     - +0.226
     - 0
     - +0.049
     -
     - 0
     - 6.605
   * - partition rebuilt from committed files on a new machine, whole
       sign-off again (``tfm_part_signoff.rst``), SIGNOFF PASS
     - partition
     - ceec392
     - whole sign-off
     - +0.454
     - 0
     - +0.091
     -
     - 0
     - 0.931
   * - third iteration, port buffers and ain wires (``bomet_tfm_ports.rst``)
     - top
     - 0e2feb9
     - GDS
     - +0.166
     - 0
     - +0.040
     - 0 (11,960 edges over adjusted, all with free tracks)
     - 0
     - 6.605
   * - third top sign-off (``bomet_tfm_signoff.rst``), SIGNOFF PASS
     - top
     - 113c627
     - whole sign-off
     - +0.007
     - 0
     - +0.047
     -
     - 0
     - 6.605
   * - north band, first try (``bomet_tfm_north_band.rst``)
     - top
     - b764bd9
     - GDS
     - +0.237 (platform's via resistance)
     - 0
     - +0.037
     - 3,705 gcells over capacity
     - 0
     - 6.948
   * - north band, corrected estimates (not kept)
     - top
     - 6a2c565
     - GDS
     - -2.305
     - -22.598
     - +0.085
     - 4,527 gcells over capacity
     - 0
     - 6.948
   * - north band, kept (``bomet_tfm_north_band.rst``)
     - top
     - 2e9c54e
     - GDS
     - +0.045 (sign-off's slack check +0.151)
     - 0
     - +0.038 (sign-off +0.031)
     - 3,527 gcells over capacity
     - 0
     - 6.948
   * - one make signoff (``bomet_tfm_signoff.rst``, fourth run)
     - both
     - f396d8d
     - whole sign-off
     - +0.454 / +0.117
     - 0
     - +0.090 / +0.061
     - 
     - 0
     - 0.931 / 6.948
   * - release 1.0 (``release.rst``)
     - both
     - 842fed6
     - release sign-off, project checks, hand-off
     - +0.454 / +0.117
     - 0
     - +0.090 / +0.061
     - 
     - 0
     - 0.931 / 6.948
   * - release 1.1 ECO, first complete stage (``bomet_tfm_eco.rst``)
     - top, ECO
     - scripts before 9ff13ec
     - ECO stage
     - -0.192 (-1.309 before repair)
     - 
     - +0.065
     - 
     - 16, all on the analog ports
     - 6.948
   * - release 1.1 ECO, kept stage (``bomet_tfm_eco.rst``)
     - top, ECO
     - d81d906
     - ECO stage
     - +0.047 (-1.553 before repair)
     - 0
     - +0.065
     - 
     - 0 (16 analog ports apart)
     - 6.948
   * - release 1.1 (``release_1_1.rst``)
     - all three
     - db717ba
     - release sign-off, project checks, hand-off
     - +0.454 / +0.117 / +0.081
     - 0
     - +0.090 / +0.061 / +0.061
     - 
     - 0
     - 0.931 / 6.948 / 6.948
   * - release 1.2 spares, first plan (``spare.rst``)
     - partition / top
     - ed8af0d
     - spare stage, partition sign-off
     - +0.367 / +0.040
     - 0
     - +0.102 / +0.065
     - 
     - 0 / 16, all on the analog ports
     - 0.931 / 6.948
   * - release 1.2 spares, kept plan (``spare.rst``)
     - partition / top
     - 0ff6d31
     - spare stage
     - +0.367 / +0.047
     - 0
     - +0.102 / +0.067
     - 
     - 0 / 16, all on the analog ports
     - 0.931 / 6.948
   * - release 1.2 (``release_1_2.rst``)
     - partition / top
     - 6866cd7
     - release sign-off, project checks, hand-off
     - +0.454 / +0.079
     - 0
     - +0.091 / +0.063
     - 
     - 0
     - 0.931 / 6.948
   * - release 1.3 metal-only stage, first plan (``metal.rst``)
     - top
     - c278e06
     - metal stage, stopped at pin access
     - 
     - 
     - 
     - 
     - 
     - 6.948
   * - release 1.3 metal-only stage (``metal.rst``)
     - top
     - ff0f848
     - metal stage, sign-off by groups
     - +0.040 (sign-off +0.076)
     - 0
     - +0.067 (sign-off +0.063)
     - 
     - 16, all on the analog ports
     - 6.948
   * - release 1.3 (``release_1_3.rst``)
     - partition / top
     - d8aca24
     - release sign-off, project checks, hand-off; made twice, the second
       time on a new machine beside the locked files (lock passing)
     - +0.454 / +0.076
     - 0
     - +0.091 / +0.063
     - 
     - 0 / 16, all on the analog ports
     - 0.931 / 6.948
   * - release 1.4, first layout: inferred gates, release 1.3's RTL
       (``power.rst``)
     - partition / top
     - 6902ed5
     - flow's finish
     - +0.343 / +0.046
     - 0
     - +0.071 / +0.054
     - 0
     - 0 / 16, all on the analog ports
     - 0.931 / 6.948
   * - release 1.4, gates moved to their registers, root-only clock rules
     - top
     - 8db567e
     - flow's finish; detailed route 53 s (821 s before)
     - +0.076
     - 0
     - -0.022, two image SRAM address pins
     - 0
     - 16, all on the analog ports
     - 6.948
   * - release 1.4, partition 13.44 um narrower
     - partition
     - 8db567e (trial)
     - global route failed: 297 nets across the lower region's edge for 159
       tracks
     - 
     - 
     - 
     - GRT-0116
     - 
     - 0.917
   * - release 1.4, partition's spares laid in after the tree
     - partition
     - 8db567e (trial)
     - global route failed in the pin column
     - 
     - 
     - 
     - GRT-0116
     - 
     - 0.931
   * - release 1.4, delay cells on the last hold misses
     - top
     - 8db567e
     - flow's finish
     - +0.076
     - 0
     - +0.068
     - 0
     - 16, all on the analog ports
     - 6.948
   * - release 1.4, sign-off of the top (``power.rst``)
     - top
     - 9166bf3
     - sign-off: electrical failed, two clock leaf buffers with nine loads
       after the image SRAMs' clock pins moved up
     - 
     - 
     - 
     - 0
     - 
     - 6.948
   * - release 1.4, clock gates moved off the overfull clock nets
     - top
     - 920aa4d
     - flow's finish
     - +0.036
     - 0
     - +0.068
     - 0
     - 16, all on the analog ports
     - 6.948
   * - release 1.4, whole sign-off with ``--record`` of the partition
     - partition
     - 9166bf3
     - SIGNOFF PASS (29 passed)
     - +0.346
     - 0
     - +0.073
     - 0
     - 0
     - 0.931
   * - release 1.4, sign-off of the top with ``--record`` on the recorded
       checks
     - top
     - 1c294d5
     - SIGNOFF PARTIAL (7 passed), 113.54 mW
     - +0.183
     - 0
     - +0.068
     - 0
     - 16, all on the analog ports
     - 6.948
   * - release 1.4 (``release_1_4.rst``)
     - partition / top
     - 4d31c21
     - release run: partition SIGNOFF PASS; top failed the record alone
       (three figures not recorded); project checks, gating, spares and
       released DEFs passing
     - +0.346 / +0.183
     - 0
     - +0.073 / +0.068
     - 0
     - 0 / 16, all on the analog ports
     - 0.931 / 6.948
   * - release 1.4, both sign-offs repeated under the release bars
       (``release_1_4.rst``)
     - partition / top
     - 8b9982f
     - SIGNOFF PASS (30 / 31 passed, record included), analog supplies'
       check passing
     - +0.346 / +0.183
     - 0
     - +0.073 / +0.068
     - 0
     - 0 / 0
     - 0.931 / 6.948

   * - BOMET-TFM-2K, spine study: column in the middle, column east, row
       turned, lower pair flanking the ADC (``spine_study.rst``)
     - top
     - c02ff81
     - global route: three stopped (GRT-0116), the flanking one finished
     - +0.411 / +0.049 / +0.009 / +0.183 after the tree
     - 0
     - -0.020 / +0.050 / +0.009 / +0.005
     - 5% / 15% / 3% of the die over; 1,452 edges over the adjusted capacity
       with free tracks
     - not routed
     - 7.967 / 7.967 / 7.958 / 7.649
   * - BOMET-TFM-2K partition on release 1.4's outline, 16 spare groups
     - partition
     - c02ff81
     - global route stopped: 3% of the die over, 141% near the column east
       of the SRAMs; three rows more closed it
     - +0.382 (15 groups, routed)
     - 0
     - +0.100
     - 301 nets across a cut of 183 tracks
     - 0 with 15 groups
     - 0.931
   * - BOMET-TFM-2K top, image SRAM clock pins on upper tree nets without a
       buffer
     - top
     - c02ff81
     - routed; A_CLK slew 1.22 ns at ``u_img1`` (limit 0.595), lead 1.49 ns
       (design review R15-1)
     - +0.139
     - 0
     - +0.084
     - 0
     - 0
     - 7.649
   * - BOMET-TFM-2K, sign-off with ``--record`` of both levels
     - partition / top
     - f54a4ed / 812e2fa
     - SIGNOFF PASS (28 / 30 passed), 17.00 / 128.94 mW
     - +0.163 / +0.149
     - 0
     - +0.108 / +0.078
     - 0
     - 0 / 0
     - 0.940 / 7.649
   * - release 1.5, BOMET-TFM-2K (``release_1_5.rst``)
     - partition / top
     - 659c196
     - release run: SIGNOFF PASS (29 / 31 passed), every project check,
       gating, spares, released DEFs of 1.0 to 1.4 OK; hand-off
     - +0.163 / +0.149
     - 0
     - +0.108 / +0.078
     - 0
     - 0 / 0
     - 0.940 / 7.649

Function runs:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - run
     - commit
     - result
   * - bench, mutants (top configuration)
     - c773e8c
     - bench 11 of 11 runs, mutants pass both bars, 7 survivors traced in the
       verification notes
   * - bench, mutants (partition configuration)
     - c773e8c
     - pass, 4 survivors traced in the verification notes
   * - coverage (top configuration)
     - 3d546b7
     - lines 100% (855 of 855), branches 99.46% (369 of 371)
   * - sign-off's RTL check without ``[[retimed]]`` (``bomet_tfm_flags.rst``)
     - 00e7416
     - pass, 7 of 7 items, with the far flags packed
   * - release 1.1's bench, coverage and mutants (ECO configuration)
     - db717ba
     - bench 12 of 12 runs, lines 100% (874 of 874), branches 99.48% (380
       of 382), mutants 90% / 80% with release 1.0's seven survivors
   * - equivalence of the ECO's netlist and of the patched RTL's synthesis
       against the patched RTL
     - db717ba
     - both EQUIVALENT (CI)
   * - equivalence of release 1.2's partition and top against their RTL
     - 6866cd7
     - both EQUIVALENT (CI and sign-off)
   * - release 1.3's bench (twelve runs), coverage and mutants
       (``bomet_tfm_metal``)
     - ff0f848
     - bench 12 of 12 runs, lines 100% (885 of 885), branches 99.48% (386
       of 388), mutants 90% / 80% with release 1.1's seven survivors
   * - equivalence of release 1.3's top and of its patched RTL's synthesis
       against the patched RTL
     - ff0f848
     - both EQUIVALENT (working build and CI)
   * - ``make signoff-1.0`` in the working build
     - 516539d
     - SIGNOFF PASS for ``tfm_part`` (30 passed) and ``bomet_tfm`` (31
       passed), release 1.0's project checks passing; exit 0 in 5,744 s,
       beside other runs
