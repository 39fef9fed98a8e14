Runs
====

One row per stage of each run that decided something. WNS, TNS and hold are the flow's own figures at SS (setup) and
FF (hold) with the stage's parasitics: placement estimates, global-route estimates, or extraction after routing. Area
is standard-cell area without fill. The records beside this table give the paths and the reasons.

=====  ========================  =======  ========  ===========  ========  ==========  =====  ===========
run    stage                     cells    WNS ps    TNS ns       hold ps   overflow    DRC    area um2
=====  ========================  =======  ========  ===========  ========  ==========  =====  ===========
r01    synthesis (8 banks)       103,944  +7 est.   0            n/a       n/a         n/a    17,504
r02    placement                 116,692  -33.9     -4.8         -14.7     n/a         n/a    21,078
r02    clock tree                135,068  -74.5     -35.1        +1.8      n/a         n/a    22,944
r02    global route, repaired    142,908  -460.0    -126.5       -59.7     4,123       n/a    23,729
r03    placement                 123,082  -1.4      -0.005       -14.5     n/a         n/a    22,303
r03    clock tree                150,657  -42.1     -7.7         +3.2      n/a         n/a    25,097
r03    global route, repaired    164,397  -393.3    -505.6       -127.7    1,066       n/a    26,292
r04    clock tree                143,090  -73.2     -28.3        +5.0      n/a         n/a    24,250
r04    global route, repaired    149,819  -292.9    -177.7       -23.3     947         n/a    24,955
r05    placement                 121,332  -4.9      -0.011       -14.5     n/a         n/a    22,176
r05    clock tree                144,215  -61.4     -25.9        +4.7      n/a         n/a    24,415
r05    global route, repaired    151,307  -341.9    -515.7       -13.5     1,093       n/a    25,048
r05    detailed route            151,307  void      void         void      n/a         0      25,048
r06    placement                 121,929  -6.5      -0.0065      -14.7     n/a         n/a    22,193
r06    clock tree                144,772  -71.6     -31.8        +4.3      n/a         n/a    24,458
r06    global route, repaired    150,914  -456.6    -208.8       -24.1     1,336       n/a    25,130
r06    detailed route            150,914  -222.6    -59.0        -11.0     n/a         0      25,130
r06    ECO                       151,922  -112.2    -110.2       +5.6      n/a         3      24,990
r06    finish (fill)             151,922  -469.8    -187.1       -12.9     n/a         n/a    24,990
r07    placement                 122,604  +13.8     0            -14.5     n/a         n/a    22,201
r07    clock tree                148,802  -48.8     -11.8        +3.7      n/a         n/a    24,816
r07    global route, repaired    161,002  -293.0    -144.1       -50.9     2,169       n/a    25,923
r07    detailed route            161,002  failed    failed       failed    n/a         1,677  n/a
r08a   clock tree (fences)       146,123  -62.1     -11.2        +1.8      n/a         n/a    24,407
r08a   global route, unrepaired  146,123  -450.5    n/a          -52.3     >20,000     n/a    n/a
r08b   global route, repaired    164,376  -289.2    -777.8       -33.0     2,302       n/a    26,136
r09t   placement (seeds)         125,831  +27.9     0            -14.6     n/a         n/a    22,257
r09t   clock tree                141,893  +2.2      0            +3.4      n/a         n/a    23,809
r09t   global route, repaired    145,716  -92.1     -3.5         +4.6      12          n/a    24,299
r09    placement                 125,831  +27.9     0            -14.6     n/a         n/a    22,257
r09    clock tree                141,893  +2.2      0            +3.4      n/a         n/a    23,809
r09    global route, repaired    145,716  -92.1     -3.5         +4.6      12          n/a    24,299
r09    detailed route            145,716  -4.0      -0.019       +5.5      n/a         0      24,299
r09    ECO                       145,719  -1.9      -0.005       +5.5      n/a         0      24,299
r10    clock tree                143,635  +0.3      0            +4.0      n/a         n/a    n/a
r10    global route, repaired    148,023  -104.8    n/a          +3.7      9           n/a    n/a
r10    ECO                       148,041  +0.4      0            +4.2      n/a         0      24,451
r12    placement                 125,590  +28.7     0            -14.6     n/a         n/a    22,252
r12    clock tree                142,610  +1.8      0            +4.0      n/a         n/a    23,839
r12    global route, repaired    146,889  -81.3     -0.638       +3.3      10          n/a    24,412
r12    detailed route            146,889  -19.1     -1.704       -6.7      n/a         0      24,412
r12    ECO                       147,052  -8.5      -0.137       +3.1      n/a         0      24,429
r13    placement                 125,590  +28.7     0            -14.6     n/a         n/a    22,252
r13    clock tree                142,610  +1.8      0            +4.0      n/a         n/a    23,839
r13    global route, repaired    146,889  -81.3     -0.638       +3.3      10          n/a    24,412
r13    detailed route            146,889  -19.1     -1.704       -6.7      n/a         0      24,412
r13    ECO                       147,063  -13.4     -0.779       +3.2      n/a         0      24,428
r14    placement                 125,590  +28.7     0            -14.6     n/a         n/a    22,252
r14    clock tree                142,678  +0.3      0            +4.0      n/a         n/a    23,923
r14    global route, repaired    145,231  -112.3    -14.9        +3.0      9           n/a    24,246
r14    detailed route            145,231  -29.2     -1.779       +1.9      n/a         0      24,246
r14    ECO                       145,257  -16.2     -1.554       +3.6      n/a         0      24,249
r15    placement (allowance)     126,549  +21.9     0            -14.6     n/a         n/a    22,329
r15    clock tree                150,170  -2.3      -0.004       +3.1      n/a         n/a    24,558
r15    global route, repaired    153,378  -89.1     -1.258       +3.1      13          n/a    25,048
r15    detailed route            153,378  -3.0      -0.006       +0.8      n/a         0      25,048
r15    ECO                       153,386  +6.1      0            +4.0      n/a         0      25,049
r16    placement (allowance)     126,549  +21.9     0            -14.6     n/a         n/a    22,329
r16    clock tree                149,954  -14.5     -0.027       +4.2      n/a         n/a    24,549
r16    global route, repaired    154,324  -47.7     -1.514       +5.1      10          n/a    25,124
r16    detailed route            154,324  -14.8     -0.037       +4.0      n/a         0      25,124
r16    ECO                       154,333  +6.1      0            +4.0      n/a         0      25,125
r17a   placement (allowance)     125,986  +31.2     0            -15.3     n/a         n/a    22,299
r17a   clock tree                145,601  -1.3      -0.0013      +4.8      n/a         n/a    n/a
r17a   global route, repaired    149,194  -121.1    -8.097       +5.3      15          n/a    n/a
r17a   detailed route            149,194  -52.2     -0.947       +4.3      n/a         0      24,600
r17a   ECO                       149,293  -14.3     -0.051       +4.3      n/a         0      n/a
r17b   clock tree                140,584  +0.4      0            +4.8      n/a         n/a    23,848
r17b   global route, repaired    145,074  -87.6     -0.825       +3.1      15          n/a    24,343
r17b   detailed route            145,074  -6.0      -0.007       -0.5      n/a         0      24,343
r17b   ECO                       145,082  +5.8      0            +3.2      n/a         0      24,344
r17    global route, repaired    143,436  -71.8     -0.138       +7.4      12          n/a    24,110
r17    detailed route            143,436  +1.1      0            +1.5      n/a         0      24,110
r17    ECO                       143,438  +8.3      0            +3.1      n/a         0      24,110
r18    global route, repaired    143,307  -37.5     -0.087       +6.3      7           n/a    24,096
r18    detailed route            143,307  -41.1     -0.165       +5.7      n/a         0      24,096
r18    ECO                       143,315  +7.3      0            +6.2      n/a         0      24,097
r18t   placement (allowance 30)  126,892  +24.5     0            -14.6     n/a         n/a    n/a
r18t   ECO (allowance 30)        145,807  +7.2      0            +6.4      n/a         0      n/a
r19    placement (allowance 30)  126,892  +24.5     0            -14.6     n/a         n/a    22,330
r19    clock tree                143,355  +2.1      0            +4.0      n/a         n/a    24,050
r19    global route, repaired    145,772  -47.9     -0.391       +4.3      13          n/a    24,351
r19    detailed route            145,772  -47.2     -0.435       +1.7      n/a         0      24,351
r19    ECO                       145,807  +7.2      0            +6.4      n/a         0      24,355
r20a   placement                 125,576  +22.9     0            -14.6     n/a         n/a    22,324
r20a   clock tree (gates)        147,327  -0.1      -0.0001      +3.0      n/a         n/a    24,525
r20b   placement                 126,068  +22.4     0            -14.6     n/a         n/a    22,381
r20b   clock tree (gates)        152,352  -2.1      -0.006       +3.9      n/a         n/a    25,059
r20c   clock tree (gates)        154,415  -3.4      -0.007       +3.6      n/a         n/a    25,161
r20    placement                 126,068  +22.4     0            -14.6     n/a         n/a    22,381
r20    clock tree (gates)        137,739  0.0       0            +7.7      n/a         n/a    23,610
r20    global route, repaired    140,181  -12.5     -0.027       +5.1      15          n/a    23,865
r20    detailed route            140,181  -71.9     -0.113       +6.2      n/a         0      23,865
r20    ECO                       140,188  +6.7      0            +6.2      n/a         0      23,867
rel    ECO (release clone)       140,188  +6.7      0            +6.2      n/a         0      23,867
rel11  ECO (release 1.1 clone)   140,188  +6.7      0            +6.2      n/a         0      23,867
r21a   clock tree                133,073  +0.8      0            +3.2      n/a         n/a    23,297
r21a   global route, repaired    132,882  -80.2     -0.242       +3.2      8           n/a    23,313
r21a   detailed route            132,882  -63.6     -0.473       -0.6      n/a         0      23,313
r21a   ECO                       133,220  +7.5      0            +6.0      n/a         0      23,339
r21b   clock tree                135,791  +0.8      0            +7.7      n/a         n/a    23,510
r21b   global route, repaired    136,759  -39.7     -0.104       +6.6      10          n/a    23,620
r21c   clock tree                134,192  -0.4      -0.0004      +3.2      n/a         n/a    23,629
r21d   clock tree                136,078  -8.5      -0.0381      +3.3      n/a         n/a    23,483
r21e   clock tree                134,081  -0.0      0            +3.3      n/a         n/a    23,467
r21f   clock tree                134,260  -13.8     -0.07        +3.2      n/a         n/a    23,371
r21f   global route, repaired    134,384  -76.1     -0.189       +3.2      13          n/a    23,446
r21i   clock tree                132,770  +0.2      0            +2.7      n/a         n/a    23,280
r21i   global route, repaired    132,621  -40.7     -0.108       +3.2      12          n/a    23,292
r21j   clock tree                133,392  +1.3      0            +3.2      n/a         n/a    23,272
r21j   global route, repaired    133,287  -92.4     -0.178       +3.2      13          n/a    23,337
r21l   clock tree                132,578  +0.7      0            +3.2      n/a         n/a    23,261
r21l   global route, repaired    132,407  -49.3     -0.245       +3.2      8           n/a    23,261
r21l   detailed route            132,407  -89.6     -0.459       +0.4      n/a         0      23,261
r21l   ECO                       132,706  +6.1      0            +6.1      n/a         0      23,285
r21m   clock tree                133,781  +3.7      0            +3.1      n/a         n/a    23,373
r21m   global route, repaired    134,131  -124.7    -0.358       +3.3      15          n/a    23,391
r21m   detailed route            134,131  -150.7    -0.806       +0.2      n/a         0      23,391
r21m   ECO                       134,415  +5.5      0            +5.9      n/a         0      23,414
r21    placement                 126,068  +22.4     0            -14.6     n/a         n/a    22,381
r21    clock tree                133,045  +1.2      0            +3.2      n/a         n/a    23,258
r21    global route, repaired    132,889  -52.8     -0.137       +3.2      9           n/a    23,332
r21    detailed route            132,889  -41.7     -0.332       -1.0      n/a         0      23,332
r21    ECO                       133,451  +5.5      0            +8.1      n/a         0      23,376
rel12  ECO (release 1.2 clone)   133,451  +5.5      0            +8.1      n/a         0      23,376
r22a   scan-mode ECO, x2 masks   133,494  +3.7      0            +8.1      n/a         0      23,380
r22    scan-mode ECO             133,494  +4.8      0            +8.1      n/a         0      23,380
rel13  scan-mode ECO (rel. 1.3)  133,494  +4.8      0            +8.1      n/a         0      23,380
r23a   placement                 125,670  +27.0     0            -14.6     n/a         n/a    22,441
r23a   clock tree                134,080  +8.5      0            +3.3      n/a         n/a    23,565
r23a   global route, repaired    134,333  -101.3    -0.337       +3.5      16          n/a    23,571
r23a   detailed route            134,333  -150.1    -0.687       -2.0      n/a         0      23,571
r23a   ECO                       135,195  +5.8      0            +8.1      n/a         0      23,640
r23b   placement                 124,451  +20.8     0            -14.7     n/a         n/a    22,046
r23b   clock tree                132,179  -54.2     -1.571       +2.9      n/a         n/a    23,076
r23b   global route, repaired    132,320  -11.6     -0.159       +3.6      43          n/a    23,098
r23b   detailed route            132,320  -15.3     -0.259       -4.6      n/a         0      23,098
r23b   ECO                       132,847  -42.1     -0.282       +8.1      n/a         0      23,137
r23c   placement                 126,657  +3.5      0            -14.6     n/a         n/a    22,263
r23c   clock tree                134,813  +0.2      0            +3.0      n/a         n/a    23,430
r23c   global route, repaired    134,798  +16.1     0            +3.4      44          n/a    23,381
r23c   detailed route            134,798  +4.0      0            -2.9      n/a         0      23,381
r23c   ECO                       135,221  +6.4      0            +8.0      n/a         0      23,412
r23    ECO, port registers moved 135,327  +6.2      0            +8.0      n/a         0      23,421
r24    placement                 125,578  +17.8     0            -14.5     n/a         n/a    22,189
r24    clock tree                132,092  +1.7      0            +3.4      n/a         n/a    23,074
r24    global route, repaired    131,745  +10.5     0            +3.4      33          n/a    23,091
r24    detailed route            131,745  +9.7      0            +1.2      n/a         0      23,091
r24    ECO, port registers moved 132,172  +10.2     0            +8.1      n/a         0      23,122
rel15  ECO (release 1.5 clone)   132,172  +10.2     0            +8.1      n/a         0      23,122
=====  ========================  =======  ========  ===========  ========  ==========  =====  ===========

The r05 detailed-route row is void: that stage's report timed ideal wires, because the extraction was not read back
before it (fixed for r06). Hold at placement is with ideal clocks. ``n/a`` marks a figure that the run did not report.
The r08 and r09t rows are placement trials from r07's floorplan database in a build folder of their own (``r08a`` bank
fences, ``r08b`` free placement with the placer's timing and routability aims, ``r09t`` bank seeds); the r08a overflow
is a lower bound, because the congestion report stops at 20,000 edges. The r12 rows up to detailed routing come from the
r11 run, whose ECO stage r12 repeated with the router's repair loop allowed more rounds. r13 rebuilt r12's flow from an
empty folder with the ECO stage's port-buffer fix; r14 is the same flow with the wider M8 and M9 straps of the power
grid; r15 adds the setup allowance for the tree's skew before it is built, and its placement WNS is timed with it;
r16 gives the scan ports a nominal functional budget; its placement rows are in fact r15's placement, kept because the
placement stage did not then depend on the constraints (``runs/r17_clock_slew_aim.rst``). r17a is a clean build of r16's
inputs with that dependency; r17b builds the tree with a sharper slew aim from r17a's placement; r17 adds estimates that
foretell extraction at global routing, from r17b's tree. r18 reads the constraints again once each stage's wires are
in; its placement and tree are r17's. The r18t rows are a trial of a 30 ps allowance before the tree, at seven threads
from r18's scan-stitched database. r19 is the final layout, with the 30 ps allowance; a clean clone builds it stage for
stage. The r17a tree, global-route and ECO areas were overwritten
before they were read. r20a to r20c are trials of the macro clock gates at the tree stage, stopped there: r20a with
registered payload enables, r20b and r20c with the enables decoded from the write registers, each gate hung by the
nearest leaf (r20c counting the offset from the feeding registers). r20 hangs each gate where its feeding registers'
clock path leaves the free tree, and its global-route estimates read the rules scaled by layer
(``runs/r20_macro_clock_gates.rst``). The rel row is the release run, which rebuilt r20's inputs in a fresh clone
from an empty build folder and gave every stage report of r20 line for line (``runs/r20_release_run.rst``). The rel11
row is release 1.1's release run, which did the same at commit ``3292f8d`` (``runs/r20_release_run_1_1.rst``). r21a to
r21m are trials of the tree stage from r20's placement, in folders of their own outside the build folder, and r21 is
the final layout of release 1.2, built by ``make finish``; r21b to r21f and r21i and r21j stopped after the tree or
global routing (``runs/r21_hold_recovery.rst``). The rel12 row is release 1.2's release run, which rebuilt r21 at commit
``70f8aa1`` from an empty build folder, stage report and DEF for stage report and DEF (``runs/r21_release_run_1_2.rst``).
r22a and r22 are the scan-mode ECO on r21's routed database before fill (``make scan-mode-eco``), with the fill, extraction and
timing of ``eco/finish.tcl``; r22a gave every mask an x2 gate, and r22, the layout of release 1.3, sizes each mask by
its load count (``runs/r22_scan_mode_eco.rst``). The rel13 row is release 1.3's release run, which rebuilt r21 and
then r22 at commit ``2c3a325`` from an empty build folder, with the same stage and ECO reports as the working copy's
build (``runs/r22_release_run_1_3.rst``).

r23a to r23c and r23 are release 1.4's layouts from synthesis (``runs/r23_rtl_repairs.rst``): r23a the RTL with
``scan_mode`` alone, r23b the repaired RTL, r23c with the bank hash beside each aperture's compare and the skid slot
gates on the registered ready, and r23, the layout of release 1.4, r23c's stages again up to detailed routing (the same
figures at every stage) with the ECO stage's moves of port registers far from the mean.

r24 is release 1.5's layout from synthesis, with the peer-table command request cleared by the ring reset
(``runs/r24_ring_reset_command.rst``). Its ECO stage moved two port registers. The rel15 row is release 1.5's release
run, which rebuilt r24 at commit ``293248f`` from an empty build folder, stage report for stage report
(``runs/r24_release_run_1_5.rst``).

``signoff.csv`` is generated: ``signoff run signoff/pag.toml --record`` wrote it at the end of r19's whole run, and
``signoff run signoff/pag.toml --only bench,placement,size,slack,power,routing --record -j 8`` renewed those checks'
figures on r20 and again on r21, since a release run compares with the record and may not write it. The ``pag_eco``
rows, the ECO's configuration, were written on r22 by ``signoff run signoff/pag_eco.toml --only
bench,size,placement,slack,power,routing,sdc,constrained,exceptions --record -j 8`` (every figure that a whole run of
that configuration records, the audits' counts among them): setup +12.15 ps, hold +5.66 ps, 23,380 um\ :sup:`2`,
120.98 mW. The ``pag`` rows were written again on r23 by a whole run of ``signoff run signoff/pag.toml --record -j 8``
(setup +9.71 ps, hold +2.23 ps, 23,421 um\ :sup:`2`, 121.03 mW), after the repairs moved every figure, and again on r24
(setup +14.75 ps, hold +4.91 ps, 23,122 um\ :sup:`2`, 120.00 mW). The sign-off's ``record`` check compares later runs
with it.
