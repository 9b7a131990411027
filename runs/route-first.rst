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

The stage did end after the session had stopped: 48.6 minutes in all, of which about 33 in
``check_antennas``, which then reported::

    [INFO ANT-0002] Found 141 net violations.
    [INFO ANT-0001] Found 153 pin violations.
    5_2_route                       2918           5146 987c009506e501702653

Diagnosis: the flow read func.sdc, whose case analysis holds scan_en at 0. The resizer does not buffer a
constant net, so scan_en reached the SCE pins of all scan flops as one net of 8,806 pins. A probe that ran
``check_antennas -net scan_en`` alone on this database (one thread) had not finished when its 15-minute
time-out stopped it; the largest other signal nets have 14 pins. The same net failed sign-off's slew
limit by a factor of about 400 (run signoff-first).

Fix (commit 34b24d2): the flow reads constraints/flow.sdc, which is func.sdc with scan_en and scan_mode
left free and bounded by the shift mode's budget. In the next run (route-second) repair_design buffered
scan_en, and the global route's antenna repair took seconds (142 violations, 68 jumpers, 109 diodes, 0
left).
