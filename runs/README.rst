Run records
===========

Each record gives one run of the implementation flow on the Shunde-ERM RTL:
the make targets, the settings that differ from ``flow/config.mk``, the run
times and the results. Timing is at the SS corner (0.63 V, 100 C) unless a
record says otherwise.

The first four runs used the RTL of commit 509efa0 with ``CHANNELS`` = 8 and the
flow scripts of commit ded004f, except that the scan ports then had 0 ps of
outside delay in functional mode, and the reset pins' input delay was still
taken from the mean clock arrival (changed in commit cc78a9f).
WNS and TNS are setup at SS, hold is the worst corner, and area is the
standard-cell area reported at the stage (macros aside). From Route 03 on the
figures are the ``signoff`` command's, on its own extraction, and DRC is the
router's count and the kit deck's judged markers. ``signoff.csv`` holds the
main figures of the latest recorded run, which the command's ``record``
check compares.

The ``grade_`` records are runs of the 1.25 GHz grade (``GRADE=1250``,
800 ps), with figures at 800 ps. Up to the final stage they are the flow's
own figures at the end of the stage.

=============== ================= ========= ========== ========= ========== ====== ========== ====================================================
record          stage reached     WNS ps    TNS ps     hold ps   overflow   DRC    area um2   note
=============== ================= ========= ========== ========= ========== ====== ========== ====================================================
channel_counts  synthesis         --        --         --        --         --     6,698      48,282 / 47,474 / 46,523 cells at 8 / 7 / 6 channels
place_01        detailed place    +1.4      0          --        --         --     10,483     50,049 cells, 54.20% at floorplan, checks pass
cts_01          clock tree        -1.4      -3.5       +1.0      --         --     --         84 ps sink spread, 4,802 hold buffers
groute_01       global route      -30.1     -1,480     -24.1     0          --     --         no timing repair after routing
place_02        detailed place    +8.2      0          --        --         --     10,234     commit 3d666b4, 6 channels, 48,047 cells, CI run
route_02        global route      -55.0     -1,393     -23.6     0          --     --         commit 3d666b4; after the tree +1.2 setup, -1.8 hold
cts_03          clock tree        +4.1      0          +9.9      --         --     --         trials on commit 5edb83c; 386 hold cells, 66 ps skew
route_03        sign-off          +27.7     0          +1.9      0          0      8,063      commit 50afb3d, func mode; shift mode and the misses in pending
route_04        sign-off          +5.1      0          -0.0002   0          0      8,004      commit 213ea7f, both modes; netlist name clash, see the record
route_04 ECO    sign-off          +25.9     0          +0.8      0          0      8,041      ECO at efad35e, VT swap at a4b1fa6: SIGNOFF PASS
place_03        detailed place    +50.1     0          --        --         --     --         trials at 695187d: repair buffers; one mask tie a macro (-630 cells)
route_05        sign-off          +20.7     0          +9.1      0          0      8,009      commit 695187d, whole rebuild; electrical and SS skew miss
route_05 slew   sign-off          +21.2     0          +8.9      0          0      8,012      slew stage at 96741f3: routes clean, same slew miss
route_05 slew 2 slew stage        +22.4     0          +9.0      0          0      --         ac127b3 on a copy, outside make, our timer: worst slew 259.2 ps
route_06        sign-off          +20.6     0          +4.8      0          0      8,017      commit ac127b3, clean clone; slew passes; scan reorder fault fails function
route_07        sign-off          +12.1     0          +8.3      0          0      8,094      commit 0d2380e, clean clone: SIGNOFF PASS; own clock check fails (skew 125.2 ps)
cts_04          global route      +12.2     0          +8.7      0          --     --         0463c08 on Route 07's placement: clock 334.0 / 68.4 ps at SS, estimated
route_08        VT swap           +19.9     0          +8.8      0          0      --         commit 0463c08, clean clone; slew stage stopped on a pin access error
cts_05          global route      +15.3     0          +9.1      0          --     --         0565000 from empty: clock 332.0 / 56.2 ps at SS, estimated; 630 ties fewer
route_09        sign-off          +29.4     0          +9.4      0          0      7,976      2f9a0df (clone of 76599a2, slew script updated mid-run): SIGNOFF PASS, all own checks
route_10        sign-off          +23.4     0          +9.3      0          0      7,975      release run, clean clone of 84f52ac, 12 threads: SIGNOFF PASS, all own checks
eco_01          slew stage        +16.3     0          +8.3      0          0      --         Route 10's databases, partial reroute in the ECO and slew stages, 4 threads
trunk_01        final, DRC only   --        --         --        --         0      --         Route 10's database, trunk rule at 96 nm: 3 DRC draws pass (2 had failed)
grade_01        global route      -46.5     -1,631     +10.0     0          --     --         1.25 GHz grade, clean clone of 0a1b969, 8 threads; hold cell on spk_ready
grade_02        sign-off          +4.3      0          +8.8      0          4      8,006      from Grade 01's tree, by hand: SIGNOFF FAIL on M6.W.3 (trunk rule); +25.5 before ECO
grade_03        sign-off          +26.7     0          +4.8      0          0      8,003      make signoff GRADE=1250, clean clone of 5f77b09: SIGNOFF FAIL, 1 routing marker
route_11        sign-off          +32.8     0          +0.1      0          0      7,987      1.125 GHz at e419728 (Grade 03's clone): SIGNOFF FAIL, 2 routing markers at the trunk
route_12        sign-off          +32.8     0          +8.9      0          0      7,994      1.125 GHz, clean clone of e2e42f7, 12 threads: SIGNOFF PASS, all own checks
grade_04        sign-off          +26.7     0          +4.8      0          0      8,003      release 1.1, 1.25 GHz, clean clone of ab238fe, 12 threads: SIGNOFF PASS, all own checks
route_13        sign-off          +32.8     0          +8.9      0          0      7,994      release 1.1, 1.125 GHz, same clone as Grade 04, 12 threads: SIGNOFF PASS, Route 12's figures
route_14        detailed route    +16.1     0          +9.5      0          --     --         1.125 GHz, clean clone of d72492b (R12 to R14): stopped at pass 3; global-route figures
grade_05        sign-off          +24.9     0          +5.1      0          0      8,025      1.25 GHz layout of 7511f94, checks of 67c23d4: 27 pass, record fails; not a release
grade_06        sign-off          +14.8     0          +5.9      0          0      8,014      release 1.2, 1.25 GHz, clean clone of 67c23d4, sign-off at 09b5169: SIGNOFF PASS, all own checks
route_15        sign-off          +14.9     0          +2.7      0          0      7,996      release 1.2, 1.125 GHz, clean clone of 9f7cecc: rtl fails; at 09b5169 SIGNOFF PASS, all own checks
=============== ================= ========= ========== ========= ========== ====== ========== ====================================================
