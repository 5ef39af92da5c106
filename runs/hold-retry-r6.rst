Run hold-retry-r6: the hold ECO's retry after DRT-1231, on release-6's database
==============================================================================

The run took release-6's routed database after the threshold swaps (``eco.odb``, copied, not
built again) through ``make hold`` at commit 2163939, in its own clone, with ``THREADS=4`` and
``ROUTE_THREADS=8``. It tests one change: the hold ECO saves its database ahead of the detailed
route, and when the router stops on DRT-1231 a new session reads that database, takes the wires
off every net of the named cell as well, and routes again.

Functional mode
---------------

The repair was the same as in release-6, and the first detailed route stopped at the same pin,
at the same point (``build/lionfish_dcc/hold_func.log``, ``hold.report.txt``)::

    hold eco func before slow: setup WNS -24.0 ps, hold WNS 12.1 ps, TNS 0.0 ps
    hold eco func before fast: setup WNS 153.3 ps, hold WNS -13.0 ps, TNS -202.5 ps
    hold eco func: 58 cells sized up
    hold eco func: 93 cells added, 58 resized, 874 nets of them and 190 cells beside them routed again
    hold eco func: the detailed route stopped after 824 s; u_tracker.g_entry\[25\].socket_q\[2\]$_DFF_P_/D has no access point (DRT-1231)
    hold eco func: retry 1, wires taken off 4 more nets of the cells of u_tracker.g_entry\[25\].socket_q\[2\]$_DFF_P_/D
    hold eco func: detailed route 0 violations, 1785 s

The retry's router went from 4,932 violations after its first iteration to 0 after 15. None of
the cells next to the blocked register was new or resized in this ECO; why its pin lost its
access point in the first session was not found.

The shift-mode extraction then read the repaired database. One session at each corner, with
that extraction and ``constraints/func.sdc`` (a script outside the flow)::

    t10 func slow: setup WNS 2.1 ps, hold WNS 12.2 ps
    t10 func fast: setup WNS 153.2 ps, hold WNS 3.8 ps

So on release-6's database the ECO would have taken setup at SS from -24.0 to +2.1 ps and hold
at FF from -13.0 to +3.8 ps on the flow's extraction. Sign-off was not run on it.

Shift mode
----------

The shift session planned 25 hold buffers (shift hold WNS 2.3 ps at FF before it, against the
4 ps margin) and had begun its detailed route when run release-7 began its own. It was stopped by
hand then, so that only one detailed route ran at a time. Nothing of this run was released.
