First detailed route
====================

The flow's global and detailed routing ran again on the first clock tree (flow of commit 0a78449) with
the flow's antenna repairs switched off on the command line
(``SKIP_ANTENNA_REPAIR=1 SKIP_ANTENNA_REPAIR_POST_DRT=1``, 12 threads), because the antenna repair of run
global-route-first had not finished.

Global route again had no overflow. Its hold repair looped on the same scan-input endpoint without gain::

    350 |       0 |     270 |            0 |    +0.3% |  -0.140 |  -0.350 | u_register_file/code[103]$_DFFE_PN0P_/SCD

Detailed routing converged in 12.5 minutes::

    Completing 100% with 0 violations.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:45:35, elapsed time = 00:12:29, memory = 4282.90 (MB)
    Total wire length on LAYER Metal3 = 1537737 um.
    Total wire length on LAYER Metal4 = 614484 um.
    Total wire length on LAYER Metal5 = 886271 um.
    Total wire length on LAYER TopMetal1 = 0 um.

The stage then runs ``check_antennas``, which had not finished after 35 minutes, so no 5_2_route.odb was
written and nothing after it (fill, final report, GDS, sign-off) ran in this session. The same check is
likely what held the antenna repair of the earlier global route.

Diagnosis still open: why the antenna checker takes this long here. The first suspects are the largest
nets (scan_en and the resets reach all 8,800 flops).
