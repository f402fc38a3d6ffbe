Runs
====

Each row is one flow run of one level. WNS and TNS are setup at the slow
corner (1.08 V, 125 C) with 5% derates and 0.22 ns uncertainty. Hold is the
worst hold slack at the slow corner for a placement, before the clock tree,
and at the fast corner (1.32 V, -40 C) for a routed run. A routed run's
figures are after extraction, within a few picoseconds of sign-off's. A run that
stopped at global route gives the timing of its clock tree stage beside the
overflow. Area is the cell and macro area in the core. Runs named with a
letter ran on a copy of a database in a scratch folder, to settle one
question. The routed runs of commit f3e6284 ran the new stages of the flow
from the working tree, before they were committed, each as its record
describes. Shift hold and the removal slack at the asynchronous reset pins,
in func and in shift mode, are at the fast corner. The flow times the shift
mode beside func from commit 804f802 on, and earlier runs did not report
them. The ECO trials eco1-a to eco1-d ran from the working tree
before commit 8d25ca6, which holds the stage of eco1-d; their level
rmf_top_eco1 is the top after ECO 1. Trial base-a and the ECO 2 trials ran
from the working tree as their records say; rmf_top_eco2 is the top after
ECO 2, and its DRC column is the router's count on the rerouted nets. The
runs r15-part to eco2-v ran on a new machine: r15 is release 1.5 rebuilt
there, which matched its hashes, and the guard trials ran the partition
from the working tree as their record says. The trials sram-buf-a to
bist-tie and the development builds base-part-m1 and base-top-m1 ran from
the working tree on 072545e, and base-part-m and base-top-m are the
development build of commit c2034e3, as their record says. The release run
of release 1.7 built base-part-4 and base-top-7 in a clean clone of commit
c2034e3, and made eco2-y on base-top-7 after the clone was moved to commit
ddad7b0, which changes no input of a base stage. A record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - shift hold (ns)
     - removal, func and shift (ns)
     - overflow
     - DRC
     - area (um^2)
     - record
   * - part-place-a
     - 8a05848
     - rmf_part
     - detailed placement
     - +0.073
     - 0
     - -0.33
     - not reported
     - not reported
     - not routed
     - not routed
     - not kept
     - :doc:`place-a`
   * - part-place-b
     - a548582
     - rmf_part
     - detailed placement
     - +0.623
     - 0
     - -0.328
     - not reported
     - not reported
     - not routed
     - not routed
     - 575,894
     - :doc:`place-b`
   * - part-cts-a
     - 8a05848
     - rmf_part
     - clock tree
     - +0.219
     - 0
     - +0.048
     - not reported
     - not reported
     - not routed
     - not routed
     - 608,714
     - :doc:`cts-a`
   * - part-route-a
     - 8a05848
     - rmf_part
     - extracted
     - -3.017
     - -135.4
     - +0.013
     - not reported
     - not reported
     - 0
     - 0
     - 613,276
     - :doc:`extraction-a`
   * - part-fit-a
     - 8a05848
     - rmf_part
     - extracted
     - -0.758
     - -18.35
     - +0.035
     - not reported
     - not reported
     - 0
     - 0
     - 617,262
     - :doc:`layer-rc-a`
   * - part-fit-b
     - 8a05848
     - rmf_part
     - extracted
     - -0.759
     - -10.98
     - +0.028
     - not reported
     - not reported
     - 0
     - 0
     - 620,560
     - :doc:`layer-rc-a`
   * - part-route-1
     - f3e6284
     - rmf_part
     - extracted, sign-off
     - -0.225
     - -2.19
     - +0.041
     - not reported
     - not reported
     - 0
     - 0
     - 614,903
     - :doc:`route-part-a`
   * - part-route-2
     - f3e6284
     - rmf_part
     - extracted
     - +0.034
     - 0
     - +0.022
     - not reported
     - not reported
     - 0
     - 0
     - 619,403
     - :doc:`route-part-a`
   * - part-route-3
     - f3e6284
     - rmf_part
     - extracted
     - +0.059
     - 0
     - +0.018
     - not reported
     - not reported
     - 0
     - 0
     - not kept
     - :doc:`route-part-a`
   * - part-route-4
     - f3e6284
     - rmf_part
     - extracted, sign-off
     - +0.016
     - 0
     - +0.025
     - not reported
     - not reported
     - 0
     - 0
     - 622,453
     - :doc:`route-part-a`
   * - part-route-5
     - f3e6284
     - rmf_part
     - extracted
     - +0.242
     - 0
     - +0.037
     - not reported
     - not reported
     - 0
     - 0
     - 622,867
     - :doc:`route-part-a`
   * - part-route-6
     - f3e6284
     - rmf_part
     - extracted
     - +0.112
     - 0
     - +0.003
     - not reported
     - not reported
     - 0
     - 0
     - 622,317
     - :doc:`route-part-a`
   * - part-route-7
     - f3e6284
     - rmf_part
     - extracted
     - +0.123
     - 0
     - +0.004
     - not reported
     - not reported
     - 0
     - 0
     - 622,476
     - :doc:`route-part-a`
   * - part-route-8
     - f3e6284
     - rmf_part
     - global route, stopped
     - +0.109
     - 0
     - +0.048
     - not reported
     - not reported
     - not reached
     - not routed
     - 619,187
     - :doc:`route-part-a`
   * - part-route-9
     - f3e6284
     - rmf_part
     - extracted, sign-off
     - +0.087
     - 0
     - +0.001
     - not reported
     - not reported
     - 0
     - 0
     - 622,571
     - :doc:`route-part-a`
   * - part-route-10
     - f3e6284
     - rmf_part
     - extracted, sign-off
     - +0.064
     - 0
     - +0.084
     - not reported
     - not reported
     - 0
     - 0
     - 626,463
     - :doc:`route-part-a`
   * - part-route-11
     - f3e6284
     - rmf_part
     - extracted, sign-off
     - +0.069
     - 0
     - +0.086
     - not reported
     - not reported
     - 0
     - 0
     - 626,501
     - :doc:`route-part-a`
   * - part-fit-c
     - 38aab8a
     - rmf_part
     - estimate against extraction
     - not timed
     - not timed
     - not timed
     - not reported
     - not reported
     - 0
     - 0
     - 626,501
     - :doc:`layer-rc-b`
   * - part-route-12
     - 38aab8a and the post-route repair
     - rmf_part
     - extracted, sign-off
     - +0.065
     - 0
     - +0.086
     - not reported
     - not reported
     - 0
     - 0
     - 626,530
     - :doc:`route-part-b`
   * - part-route-13
     - a50e14e
     - rmf_part
     - extracted, sign-off
     - +0.013
     - 0
     - +0.067
     - not reported
     - not reported
     - 0
     - 0
     - 626,660
     - :doc:`route-part-b`
   * - top-place-a
     - 8a05848
     - rmf_top
     - detailed placement
     - -1.200
     - -5.47
     - -0.69
     - not reported
     - not reported
     - not routed
     - not routed
     - not kept
     - :doc:`place-a`
   * - top-place-b
     - a548582
     - rmf_top
     - detailed placement
     - +0.371
     - 0
     - -0.694
     - not reported
     - not reported
     - not routed
     - not routed
     - 5,537,004
     - :doc:`place-b`
   * - top-grt-a
     - f3e6284
     - rmf_top
     - global route, stopped
     - +0.224
     - 0
     - +0.041
     - not reported
     - not reported
     - 6,027
     - not routed
     - 5,593,688
     - :doc:`route-top-a`
   * - top-grt-b
     - f3e6284
     - rmf_top
     - global route, 10 rounds
     - +0.224
     - 0
     - +0.041
     - not reported
     - not reported
     - 2,187
     - not routed
     - 5,593,688
     - :doc:`route-top-a`
   * - top-grt-c
     - f3e6284
     - rmf_top
     - global route, stopped
     - +0.230
     - 0
     - +0.047
     - not reported
     - not reported
     - 2,863
     - not routed
     - 5,596,774
     - :doc:`route-top-a`
   * - top-grt-d
     - f3e6284
     - rmf_top
     - global route, 10 rounds
     - +0.145
     - 0
     - +0.047
     - not reported
     - not reported
     - 138
     - not routed
     - 5,600,599
     - :doc:`route-top-a`
   * - top-grt-e
     - f3e6284
     - rmf_top
     - global route, repair stopped
     - +0.179
     - 0
     - +0.047
     - not reported
     - not reported
     - 20
     - not routed
     - not kept
     - :doc:`route-top-a`
   * - top-grt-f
     - a50e14e, port buffers at the channel
     - rmf_top
     - global route repair, stopped after 96 min
     - not reported
     - not reported
     - not reported
     - not reported
     - not reported
     - 0
     - not routed
     - not kept
     - :doc:`route-top-b`
   * - top-grt-g
     - a50e14e
     - rmf_top
     - global route
     - +0.002
     - 0
     - +0.100
     - not reported
     - not reported
     - 0
     - not routed
     - 5,606,428
     - :doc:`route-top-b`
   * - top-route-a
     - a50e14e
     - rmf_top
     - extracted, scratch
     - -0.026
     - -0.026
     - +0.086
     - not reported
     - not reported
     - 0
     - 0 (router)
     - 5,607,840
     - :doc:`route-top-b`
   * - top-route-1
     - 0a994e7
     - rmf_top
     - extracted, sign-off
     - +0.071
     - 0
     - +0.085
     - not reported
     - not reported
     - 0
     - 0
     - 5,608,203
     - :doc:`full-pass-a`
   * - part-route-14
     - db7cb73
     - rmf_part
     - extracted, sign-off
     - +0.241
     - 0
     - +0.078
     - not reported
     - not reported
     - 0
     - 0
     - 624,066
     - :doc:`full-pass-a`
   * - top-route-2
     - db7cb73
     - rmf_top
     - extracted, sign-off
     - +0.032
     - 0
     - +0.046
     - not reported
     - not reported
     - 0
     - 0
     - 5,166,921
     - :doc:`full-pass-a`
   * - top-modes-a
     - 804f802
     - rmf_top
     - routed timing of top-route-2, copy
     - +0.032
     - 0
     - +0.046
     - +0.046
     - +0.294, +0.109
     - 0
     - 0
     - not changed
     - :doc:`closure-a`
   * - part-route-15
     - 58ad618
     - rmf_part
     - extracted, sign-off
     - +0.163
     - 0
     - +0.079
     - +0.079
     - +0.327, +0.327
     - 0
     - 0
     - 627,326
     - :doc:`closure-a`
   * - top-route-3
     - 58ad618
     - rmf_top
     - extracted, sign-off (clock slew fails)
     - +0.075
     - 0
     - +0.073
     - +0.073
     - +0.259, +0.127
     - 0
     - 0
     - 5,167,950
     - :doc:`closure-a`
   * - top-eco-a
     - a9a5070
     - rmf_top
     - post-route repair of top-route-3, copy
     - +0.075
     - 0
     - +0.073
     - +0.073
     - +0.259, +0.127
     - 0
     - 0
     - 5,168,046
     - :doc:`closure-a`
   * - top-route-4
     - b643279
     - rmf_top
     - extracted, sign-off
     - +0.075
     - 0
     - +0.073
     - +0.073
     - +0.259, +0.127
     - 0
     - 0
     - 5,168,001
     - :doc:`closure-a`
   * - release-1.0-part
     - d0559f2
     - rmf_part
     - extracted, sign-off, clean clone
     - +0.163
     - 0
     - +0.079
     - +0.079
     - +0.327, +0.327
     - 0
     - 0
     - 627,326
     - :doc:`release-1.0`
   * - release-1.0-top
     - d0559f2
     - rmf_top
     - extracted, sign-off, clean clone
     - +0.075
     - 0
     - +0.073
     - +0.073
     - +0.259, +0.127
     - 0
     - 0
     - 5,168,001
     - :doc:`release-1.0`
   * - eco1-a
     - 8d25ca6 (trial)
     - rmf_top_eco1
     - ECO, repair, extracted
     - -0.039
     - -0.039
     - +0.079
     - +0.079
     - +0.263, +0.127
     - 0
     - 0
     - not kept
     - :doc:`eco1`
   * - eco1-b
     - 8d25ca6 (trial)
     - rmf_top_eco1
     - ECO, repair, extracted
     - +0.075
     - 0
     - +0.075
     - +0.075
     - +0.263, +0.127
     - 0
     - 0
     - not kept
     - :doc:`eco1`
   * - eco1-c
     - 8d25ca6 (trial)
     - rmf_top_eco1
     - ECO, repair, extracted, scratch sign-off
     - +0.075
     - 0
     - +0.075
     - +0.075
     - not kept
     - 0
     - 0
     - not kept
     - :doc:`eco1`
   * - eco1-d
     - 8d25ca6 (trial)
     - rmf_top_eco1
     - ECO, repair, extracted, sign-off checks
     - +0.074
     - 0
     - +0.076
     - +0.076
     - +0.262, +0.126
     - 0
     - 0
     - 5,170,746
     - :doc:`eco1`
   * - release-1.1-part
     - 8d25ca6
     - rmf_part
     - extracted, sign-off, clean clone
     - +0.163
     - 0
     - +0.079
     - +0.079
     - +0.327, +0.327
     - 0
     - 0
     - 627,326
     - :doc:`release-1.1`
   * - release-1.1-top
     - 8d25ca6
     - rmf_top
     - extracted, sign-off, clean clone
     - +0.075
     - 0
     - +0.073
     - +0.073
     - +0.259, +0.127
     - 0
     - 0
     - 5,168,001
     - :doc:`release-1.1`
   * - release-1.1-eco1
     - 8d25ca6
     - rmf_top_eco1
     - ECO, repair, extracted, sign-off, clean clone
     - +0.074
     - 0
     - +0.076
     - +0.076
     - +0.262, +0.126
     - 0
     - 0
     - 5,170,746
     - :doc:`release-1.1`
   * - base-part-1
     - 65a2ab7
     - rmf_part
     - repair, extracted, with spare cells
     - +0.178
     - 0
     - +0.073
     - +0.073
     - +0.336, +0.336
     - 0
     - 0
     - 634,535
     - :doc:`base`
   * - base-top-1
     - 65a2ab7
     - rmf_top
     - repair, extracted, with spare cells
     - +0.162
     - 0
     - +0.084
     - +0.048
     - +0.325, +0.048
     - 0
     - 0
     - 5,179,178
     - :doc:`base`
   * - base-a
     - between ec21889 and 2d12266
     - rmf_part
     - repair, extracted, every spare flop hung on the tree
     - +0.110
     - 0
     - +0.076
     - +0.076
     - +0.342, +0.342
     - 0
     - 0
     - not kept
     - :doc:`spare-trial`
   * - base-a
     - between ec21889 and 2d12266
     - rmf_top
     - repair, extracted, every spare flop hung on the tree
     - +0.040
     - 0
     - +0.041
     - +0.041
     - +0.336, +0.164
     - 0
     - 0
     - 5,179,212
     - :doc:`spare-trial`
   * - eco2-h
     - between 8e893bc and dc2b34c
     - rmf_top_eco2
     - metal-only ECO on base-top-1, extracted
     - +0.162
     - 0
     - +0.084
     - +0.048
     - not reported
     - not global-routed
     - 0
     - 5,179,178
     - :doc:`eco2`
   * - release-1.2-a
     - dc2b34c
     - rmf_part
     - release run, sign-off
     - +0.020
     - 0
     - +0.068
     - +0.068
     - +0.323, +0.323
     - 0
     - 0
     - 1,076,400 core, 435,534 cells
     - :doc:`release-1.2-a`
   * - release-1.2-a
     - dc2b34c
     - rmf_top
     - release run, stopped in sign-off
     - +0.078
     - 0
     - +0.062
     - +0.062
     - +0.335, +0.211
     - 0
     - not reached
     - not kept
     - :doc:`release-1.2-a`
   * - base-part-2
     - 0f96e23
     - rmf_part
     - release run, extracted, sign-off
     - +0.020
     - 0
     - +0.068
     - +0.068
     - +0.323, +0.323
     - 0
     - 0
     - 1,076,415 core, 435,534 cells
     - :doc:`release-1.2`
   * - base-top-2
     - 0f96e23
     - rmf_top
     - release run, extracted, sign-off
     - +0.048
     - 0
     - +0.080
     - +0.080
     - +0.327, +0.152
     - 0
     - 0 at sign-off (release run of 0860634, same base)
     - 5,181,162
     - :doc:`release-1.2`
   * - eco2-j
     - between 440256e and e356372 (route stage of 440256e)
     - rmf_top_eco2
     - ECO route on a copy of the release run's rewired top
     - not timed
     - not timed
     - not timed
     - not timed
     - not reported
     - not global-routed
     - 0, no antenna violation
     - 5,181,162
     - :doc:`release-1.2`
   * - eco2-k
     - 440256e
     - rmf_top_eco2
     - release run, metal-only ECO on base-top-2, extracted, sign-off failed routing
     - +0.033
     - 0
     - +0.064
     - +0.064
     - not reported
     - not global-routed
     - 24 at sign-off
     - 5,181,162
     - :doc:`release-1.2`
   * - eco2-l
     - between 440256e and e356372 (route stage of e356372)
     - rmf_top_eco2
     - ECO route on a copy of the rewired top, sign-off routing check
     - not timed
     - not timed
     - not timed
     - not timed
     - not reported
     - not global-routed
     - 0 (routing check 7 of 7)
     - 5,181,162
     - :doc:`release-1.2`
   * - eco2-m
     - e356372
     - rmf_top_eco2
     - release run, metal-only ECO on base-top-2, extracted, sign-off
     - +0.033
     - 0
     - +0.067
     - +0.067
     - not reported
     - not global-routed
     - 0 at sign-off
     - 5,181,162
     - :doc:`release-1.2`
   * - base-top-c
     - 70e72ba (spare stage with the cover pass; taken out in a373a2b)
     - rmf_top
     - trial in the working tree: spares to the post-route repair and extraction, over the release run's earlier stages of 0f96e23
     - +0.073
     - 0
     - -0.229
     - -0.229
     - +0.318, +0.173
     - 0
     - router 0, 1 antenna violation left
     - 5,189,930
     - :doc:`release-1.2`
   * - base-top-d
     - working tree after 4ed8e65 (first version of the register port mend)
     - rmf_top
     - development build, extracted, sign-off without function, DRC, LVS and record groups
     - +0.142
     - 0
     - +0.068
     - +0.068
     - +0.336, +0.180
     - 0
     - sign-off clocks failed (clock slew)
     - 5,179,954
     - :doc:`release-1.3`
   * - base-top-e
     - 5f4495e
     - rmf_top
     - development build, extracted
     - +0.046
     - 0
     - +0.012
     - +0.012
     - +0.313, +0.087
     - 0
     - 0, one clock pin over the slew target
     - not recorded
     - :doc:`release-1.3`
   * - eco2-n
     - 5f4495e
     - rmf_top_eco2
     - development build, metal-only ECO on base-top-e
     - not timed
     - not timed
     - not timed
     - not timed
     - not reported
     - not global-routed
     - router 0, 1 antenna violation
     - not recorded
     - :doc:`release-1.3`
   * - base-top-f
     - working tree between 5f4495e and 088ede1 (088ede1 without the capacitance buffer)
     - rmf_top
     - development build, extracted, sign-off without function, DRC, LVS and record groups
     - +0.137
     - 0
     - +0.072
     - +0.072
     - +0.313, +0.080
     - 0
     - sign-off electrical failed (1 SRAM output over its capacitance limit)
     - 5,184,256
     - :doc:`release-1.3`
   * - eco2-o
     - as base-top-f
     - rmf_top_eco2
     - development build, metal-only ECO on base-top-f
     - not timed
     - not timed
     - not timed
     - not timed
     - not reported
     - not global-routed
     - 0, no antenna violation; timing check stopped on the SRAM output
     - not recorded
     - :doc:`release-1.3`
   * - base-top-g
     - 088ede1
     - rmf_top
     - development build, extracted, sign-off without function, DRC, LVS and record groups
     - +0.137
     - 0
     - +0.072
     - +0.072
     - +0.313, +0.080
     - 0
     - 0 (DRC not run)
     - 5,184,279
     - :doc:`release-1.3`
   * - eco2-p
     - 088ede1
     - rmf_top_eco2
     - development build, metal-only ECO on base-top-g, extracted
     - +0.129
     - 0
     - +0.072
     - +0.072
     - not reported
     - not global-routed
     - 0, no antenna violation
     - 5,184,279
     - :doc:`release-1.3`
   * - base-top-3
     - 4e29a69
     - rmf_top
     - release run, extracted, sign-off
     - +0.137
     - 0
     - +0.072
     - +0.072
     - +0.313, +0.080
     - 0
     - 0 at sign-off
     - 5,184,279
     - :doc:`release-1.3`
   * - eco2-q
     - 4e29a69
     - rmf_top_eco2
     - release run, metal-only ECO on base-top-3, extracted, sign-off
     - +0.129
     - 0
     - +0.072
     - +0.072
     - not reported
     - not global-routed
     - 0 at sign-off
     - 5,184,279
     - :doc:`release-1.3`
   * - base-top-h
     - working tree after 4e29a69 (far spare flops hung on the tree; not committed)
     - rmf_top
     - trial in the working tree: clock tree stage to the post-route repair
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 2 fanout misses left by the post-route repair
     - not recorded
     - :doc:`release-1.3`
   * - base-top-i
     - working tree after ea536ef (one buffer at each partition clock pin; not committed)
     - rmf_top
     - development build from the clock tree stage, extracted, clock insertion check
     - -0.016 (1 endpoint, after the post-route repair)
     - not read
     - +0.073
     - +0.073
     - +0.309, +0.080
     - 0
     - 0
     - 5,184,358
     - :doc:`release-1.4`
   * - base-top-j
     - working tree on ea536ef, with the flow code of 22392fa
     - rmf_top
     - development build from the clock tree stage, extracted, sign-off without function, DRC, LVS and record groups
     - +0.082
     - 0
     - +0.074
     - +0.074
     - +0.304, +0.094
     - 0
     - 0 (DRC not run)
     - 5,184,628
     - :doc:`release-1.4`
   * - eco2-r
     - working tree on ea536ef, with the flow code of 22392fa
     - rmf_top_eco2
     - development build, metal-only ECO on base-top-j, extracted, project checks
     - +0.082
     - 0
     - +0.075
     - +0.075
     - not reported
     - not global-routed
     - 0, no antenna violation
     - 5,184,628
     - :doc:`release-1.4`
   * - base-top-4
     - 0168e9d
     - rmf_top
     - release run, extracted, sign-off
     - +0.082
     - 0
     - +0.074
     - +0.074
     - +0.304, +0.094
     - 0
     - 0 at sign-off
     - 5,184,628
     - :doc:`release-1.4`
   * - eco2-s
     - 0168e9d
     - rmf_top_eco2
     - release run, metal-only ECO on base-top-4, extracted, sign-off
     - +0.082
     - 0
     - +0.075
     - +0.075
     - not reported
     - not global-routed
     - 0 at sign-off
     - 5,184,628
     - :doc:`release-1.4`
   * - base-top-k
     - working tree on 63a5c8b, with the flow code of 20104e8
     - rmf_top
     - development build from the spare stage, extracted, project checks; sign-off stopped in DRC
     - +0.054
     - 0
     - +0.072
     - +0.072
     - +0.310, +0.088
     - 0
     - 0 (DRC stopped)
     - 5,188,249
     - :doc:`release-1.5`
   * - eco2-t
     - working tree on 63a5c8b, with the flow code of 20104e8
     - rmf_top_eco2
     - development build, metal-only ECO on base-top-k, extracted, project checks
     - +0.053
     - 0
     - +0.072
     - +0.072
     - +0.308, +0.087
     - not global-routed
     - 0, no antenna violation
     - 5,188,249
     - :doc:`release-1.5`
   * - base-top-5
     - 20104e8
     - rmf_top
     - release run, extracted, sign-off
     - +0.054
     - 0
     - +0.072
     - +0.072
     - +0.310, +0.088
     - 0
     - 0 at sign-off
     - 5,188,249
     - :doc:`release-1.5`
   * - eco2-u
     - 20104e8
     - rmf_top_eco2
     - release run, metal-only ECO on base-top-5, extracted, sign-off
     - +0.053
     - 0
     - +0.072
     - +0.072
     - +0.308, +0.087
     - not global-routed
     - 0 at sign-off
     - 5,188,249
     - :doc:`release-1.5`
   * - r15-part
     - ebac5b2
     - rmf_part
     - rebuild of release 1.5 on a new machine, extracted; final netlist and DEF equal base-part-2's
     - +0.020
     - 0
     - +0.068
     - +0.068
     - not read
     - 0
     - 0 (router)
     - not read
     - :doc:`antenna-guards`
   * - r15-top
     - ebac5b2
     - rmf_top
     - rebuild of release 1.5, extracted, strict antenna deck (r15-strict); final netlist and DEF equal base-top-5's
     - +0.054
     - 0
     - +0.072
     - +0.072
     - not read
     - 0
     - 0 (router); 12 gates over the strict deck's limit
     - 5,188,249
     - :doc:`antenna-guards`
   * - r15-eco2
     - ebac5b2
     - rmf_top_eco2
     - rebuild of release 1.5's ECO 2, strict antenna deck (r15-strict)
     - not read
     - 0
     - not read
     - not read
     - not read
     - not global-routed
     - 12 gates over the strict deck's limit
     - 5,188,249
     - :doc:`antenna-guards`
   * - guard-a
     - working tree on ebac5b2
     - rmf_part
     - diodes legalized at global route; stopped in timing repair
     - not read
     - not read
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - :doc:`antenna-guards`
   * - guard-b
     - working tree on ebac5b2
     - rmf_part
     - SRAM diodes joined before global placement; stopped after global placement
     - not read
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - :doc:`antenna-guards`
   * - guard-c
     - working tree on ebac5b2
     - rmf_part
     - SRAM diodes joined at global route, ties left to placement; stopped at global route
     - not read
     - not read
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - :doc:`antenna-guards`
   * - guard-d
     - working tree on ebac5b2
     - rmf_part
     - port-load diodes legalized, a probe on guard-c's clock tree database
     - not read
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - :doc:`antenna-guards`
   * - guard-e
     - working tree on ebac5b2
     - rmf_part
     - port-load diodes placed by row shifts; global route
     - not read
     - not read
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - :doc:`antenna-guards`
   * - guard-g
     - working tree on ebac5b2
     - rmf_part
     - guarded gates and diodes held still; global route
     - not read
     - not read
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - :doc:`antenna-guards`
   * - guard-h
     - working tree on ebac5b2
     - rmf_part
     - guarded gates and diodes shift 2 um at most; global route
     - not read
     - not read
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - :doc:`antenna-guards`
   * - guard-f
     - working tree on ebac5b2
     - rmf_part, rmf_top
     - clock pins guarded too; both levels to the post-route repair, extracted
     - +0.253 (rmf_part)
     - 0
     - not read
     - not read
     - not read
     - 0
     - 0 (router); rmf_top: a tree buffer over its fanout limit
     - not read
     - :doc:`antenna-guards`
   * - base-part-l
     - dba9042
     - rmf_part
     - development build, extracted, guard check
     - +0.207
     - 0
     - +0.067
     - +0.067
     - +0.186, +0.186
     - 0
     - 0, no antenna violation
     - 634,455
     - :doc:`antenna-guards`
   * - base-top-l
     - dba9042
     - rmf_top
     - development build, extracted, guard check, strict antenna deck
     - +0.143
     - 0
     - +0.079
     - +0.079
     - +0.424, +0.148
     - 0
     - 0, no antenna violation
     - 5,185,359
     - :doc:`antenna-guards`
   * - eco2-v
     - dba9042
     - rmf_top_eco2
     - development build, metal-only ECO on base-top-l, extracted, guard check, strict antenna deck
     - +0.143
     - 0
     - +0.079
     - +0.079
     - not read
     - not global-routed
     - 0, no antenna violation
     - 5,185,359
     - :doc:`antenna-guards`
   * - base-part-3
     - 17b33f1
     - rmf_part
     - release run, extracted, sign-off
     - +0.207
     - 0
     - +0.067
     - +0.067
     - +0.186, +0.186
     - 0
     - 0 at sign-off
     - 634,455
     - :doc:`release-1.6`
   * - base-top-6
     - 17b33f1
     - rmf_top
     - release run, extracted, sign-off
     - +0.148
     - 0
     - +0.079
     - +0.079
     - +0.424, +0.148
     - 0
     - 0 at sign-off
     - 5,185,359
     - :doc:`release-1.6`
   * - eco2-w
     - 17b33f1
     - rmf_top_eco2
     - release run, metal-only ECO on base-top-6, extracted, sign-off
     - +0.148
     - 0
     - +0.079
     - +0.079
     - not reported
     - not global-routed
     - 0 at sign-off
     - 5,185,359
     - :doc:`release-1.6`
   * - lead-a
     - working tree on effb7df, ``cts_macro_clock_lead`` 0.35 ns
     - rmf_part, rmf_top
     - partition from the clock tree and top, on a copy of the development build; clock insertion check
     - not read
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - :doc:`release-1.6`
   * - sram-buf-a
     - working tree on 072545e
     - rmf_part
     - clock tree stage alone, on a copy of base-part-3's placed database; SRAM leaf buffers at their row points, net chosen with the distance weight
     - not read
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - :doc:`clock-skew`
   * - sram-buf-b
     - working tree on 072545e
     - rmf_part
     - clock tree stage alone, on a copy of base-part-3's placed database; the wire to each SRAM leaf buffer counted as delay
     - not read
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - :doc:`clock-skew`
   * - sram-buf-c
     - working tree on 072545e
     - rmf_part
     - clock tree stage alone, on a copy of base-part-3's placed database; the wire counted once more in the choice of net
     - not read
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - :doc:`clock-skew`
   * - sram-buf-d
     - working tree on 072545e
     - rmf_part
     - clock tree stage alone, on a copy of base-part-3's placed database; as sram-buf-c, each buffer placed beside its pin and fixed
     - not read
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - :doc:`clock-skew`
   * - bist-tie
     - working tree on 072545e
     - rmf_part
     - BIST clock ties placed as tied inputs; from global placement, stopped at global route
     - +0.232
     - 0
     - +0.086
     - +0.086
     - +0.245, +0.245
     - 110
     - not routed
     - not read
     - :doc:`clock-skew`
   * - base-part-m1
     - working tree on 072545e
     - rmf_part
     - development build from global placement, extracted, clock insertion check, flat timing; the guard check failed on one SRAM clock pin
     - +0.279
     - 0
     - +0.045
     - +0.045
     - +0.188, +0.188
     - 0
     - 0, no antenna violation
     - 634,662
     - :doc:`clock-skew`
   * - base-top-m1
     - working tree on 072545e
     - rmf_top
     - development build from placement, extracted, clock insertion check, flat timing, guard check
     - +0.144
     - 0
     - +0.089
     - +0.089
     - +0.423, +0.319
     - 0
     - 0, no antenna violation
     - 5,186,894
     - :doc:`clock-skew`
   * - base-part-m
     - c2034e3
     - rmf_part
     - development build from global placement, extracted, guard check, clock insertion check
     - +0.276
     - 0
     - +0.074
     - +0.074
     - +0.192, +0.192
     - 0
     - 0, no antenna violation
     - 634,642
     - :doc:`clock-skew`
   * - base-top-m
     - c2034e3
     - rmf_top
     - development build from placement, extracted, guard check, clock insertion check
     - +0.150
     - 0
     - +0.080
     - +0.080
     - +0.227, +0.310
     - 0
     - 0, no antenna violation
     - 5,186,974
     - :doc:`clock-skew`
   * - base-part-4
     - c2034e3
     - rmf_part
     - release run, extracted, sign-off
     - +0.276
     - 0
     - +0.074
     - +0.074
     - +0.190, +0.190
     - 0
     - 0 at sign-off
     - 634,642
     - :doc:`release-1.7`
   * - base-top-7
     - c2034e3
     - rmf_top
     - release run, extracted, sign-off; the spare check of c2034e3 failed on spare_00_flop, that of ddad7b0 passes
     - +0.150
     - 0
     - +0.080
     - +0.080
     - +0.227, +0.317
     - 0
     - 0 at sign-off
     - 5,186,974
     - :doc:`release-1.7`
   * - eco2-y
     - ddad7b0
     - rmf_top_eco2
     - release run continued at ddad7b0, metal-only ECO on base-top-7, extracted, sign-off
     - +0.150
     - 0
     - +0.080
     - +0.080
     - +0.227, +0.318
     - not global-routed
     - 0 at sign-off
     - 5,186,974
     - :doc:`release-1.7`
