Run P20: the views' port budgets counted from sign-off's register
===================================================================

``make views``, ``make views-timing``, ``make check-flat-timing`` and ``make view-flat`` on the layouts
of release 1.1 (partition DEF ``7750c990...``, plane DEF ``400a43bf...``), before and after commit
27bd1d9, with the hold paths of ``lnk7_rx_dat_data[6]`` at FF read from sign-off's report and from a
session set up as ``scripts/views_timing.tcl`` sets it up. The layouts were not changed.

Cause
-----

Read back from its views alone, the plane missed hold at FF by 0.6 ps on ``lnk7_rx_dat_data[6]`` into
``u_port7``, where sign-off read +3.3 ps. Stage by stage the two paths agree from the port on: the
same driver, slews, hold cell, port buffer, partition pin, uncertainty and library hold time. They
differ only in the register that ``-reference_pin`` names, from whose early edge the minimum input
delay of zero counts:

==================================== ========================= =========================
Stage                                Sign-off                  Views, read back
==================================== ========================= =========================
reference register                   ``u_req_arb...entry_r``   ``u_serializer...addr_r``
                                     ``[11]``, 274.5 ps        ``[39]``, 270.6 ps
data at the partition pin            321.5 ps                  317.7 ps
required                             318.3 ps                  318.3 ps
slack                                +3.3 ps                   -0.6 ps
==================================== ========================= =========================

The constraints that go with the views were written in the session of the slow view, where the
constraints' reference register is the one nearest the registers' mean at SS alone. At FF that
register stood 4.9 ps before the mean. Sign-off times each corner in a session of its own and so
picks the register nearest the FF mean there. The partition's fast view was not the cause, and the
integration notes of release 1.1 were wrong to name it.

Fix
---

Each level's mode constraints for the views are written in a session of their own with both corners
loaded (``flow/chp_plane/modes.tcl``, ``write_mode_constraints`` in ``flow/lib/modes.tcl``), so
that the reference is the register nearest the means of both corners. The writer refuses a session
without both, and drops the ``-library`` that a session of two corners writes into each
``set_driving_cell``, which a reader at FF cannot find. ``scripts/check_views.py`` fails a driver
that names a library, and the bad case ``tests/cases/views/driver_library.sed`` shows it failing.

Sign-off still counts from the register nearest the FF mean, 2.3 ps before the one that the plane's
ECO had counted from in its session of both corners. The ECO (``flow/chp_plane/eco.tcl``) now gives
the link ports' minimum budgets again from the register nearest the FF mean, as sign-off picks it,
and repairs the tighter of the two. Run P21 adds the rest of the gap that remained on the flow's
own extraction.

Results on the layouts of release 1.1
-------------------------------------

================================ ==================== ====================
``make views-timing``, ps        Before               After
================================ ==================== ====================
plane, func, SS, setup and hold  +124.2 and +25.0     +124.2 and +25.0
plane, func, FF, setup and hold  +340.8 and **-0.6**  +340.8 and +5.6
plane, shift, FF, hold           +8.2                 +5.6
partition, func, SS, setup       +87.7                +85.7
partition, func, FF, hold        +8.2                 +8.2
================================ ==================== ====================

The three link inputs read +5.6, +6.2 and +6.2 ps after the change. Flat timing was unchanged (the
same figures files), and ``make view-flat`` found the views at most 3.73 ps optimistic at the top's
registers before and after. At the output ports the largest optimism fell from 12.63 to 6.43 ps.
The partition's views now keep the register files' doubled derate that the constraints written at
one corner had dropped, and its setup on them is 85.7 ps, against sign-off's 85.5.

Not done here
-------------

Sign-off itself still read +3.3 ps on this layout, since the ECO was not run again on it. The figures
of the new layouts are those of run 020.
