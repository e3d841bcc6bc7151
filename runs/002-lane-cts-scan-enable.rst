Run 002 and 003: the lane's clock tree and scan_en
==================================================

The first clock-tree stage on the lane (run 002) built a tree of 246 to 271 ps and then missed setup by
38 ps. The setup repair had started at the scan enable pins, not at the data paths:

.. code-block:: text

   Iter | ... |    WNS   |    TNS     |  Viol  |  Worst
      0 | ... |  -79.866 |    -7556.7 |    958 | g_pipe\[1\].u_pipe.g_clock\[1\].u_clock_gate.u_icg/SE
   final| ... |  -43.779 |   -27960.9 |   2465 | g_pipe\[0\].u_pipe.g_plane\[1\].u_plane.magnitude_l4\[22\]$_DFF_P_/D

The flow frees scan_en so that the scan links get hold repair. Freed, scan_en was also timed for setup at
the functional period, from a 370 ps input budget through a tree to 11,000 SE pins. That path does not
exist in either mode: the functional mode holds scan_en at 0, and the shift mode gives it 4 ns at 10 ns.
Repair resized 8,600 cells chasing it and left the plane sums 38 ps short.

The fix keeps scan_en free for hold and removes only its setup check, in the flow scripts alone
(``set_false_path -setup -from scan_en`` in placement and clock-tree stages). The constraints that sign-off
reads are unchanged, and the shift mode still times scan_en.

=================== ========= =========
Figure              Run 002   Run 003
=================== ========= =========
Setup WNS (ps)      -38.1     +0.5
Setup TNS (ps)      -17,905   0
Hold WNS (ps)       +1.5      +10.0
Hold buffers        6,844     6,212
Utilization         63.5%     63%
=================== ========= =========

Both runs were on the lane RTL before its top module was committed, at the slow corner for setup and the
fast corner for hold, with placement parasitics. Routing and extraction were not run, and sign-off's slack
check was not run on these layouts.
