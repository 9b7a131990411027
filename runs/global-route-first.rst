First global route after the clock tree
=======================================

The flow's global-route step ran on the first clock tree (run cts-first, commit 0a78449), with the
flow's layer adjustments and its repairs at global route.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          276993        121999           44.04%             0 /  0 /  0
    Metal3          506982        214946           42.40%             0 /  0 /  0
    Metal4          675990         86309           12.77%             0 /  0 /  0
    Metal5          859425        123915           14.42%             0 /  0 /  0
    Total          2319390        547169           23.59%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5314917 um
    [INFO GRT-0014] Routed nets: 73295

Setup repair on the global-route parasitics ended at WNS +0.004 ns (838 endpoints repaired, 24 buffers
added). Hold repair left one endpoint::

    final |       0 |      14 |            0 |    +0.3% |  -0.140 |  -0.140 | u_register_file/code[103]$_DFFE_PN0P_/SCD
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The miss is on a scan input (SCD) in the functional mode, where scan_en is held at 0 but the flop's
scan-input hold check stays.

The antenna repair that follows printed nothing more in about 30 minutes on 8 threads and was stopped.
A second attempt skips the flow's antenna repair for a first, dirty pass to detailed routing (run
route-first), so that the antenna violations show in the sign-off check instead.
