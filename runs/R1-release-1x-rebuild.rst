R1: releases 1.0 to 1.2 rebuilt from their commit
=================================================

R1 checks that releases 1.0 to 1.2 stay buildable after main folded them into
``rtl/`` and ``tb/``. A clean clone of commit ``4a4a6fa`` with an empty build
folder ran ``make pnr-respin`` at the pinned thread count (7), from 11:08 to
11:19 UTC on 2026-12-22, and ended with exit code 0. Every set matched the
hashes recorded at release 1.2 (first 16 hex digits of SHA-256).

=====================================  ==============================  ====================
Set                                    File                            SHA-256, first 16
=====================================  ==============================  ====================
L13, engine (release 1.0)              ``tdec_engine/eco/*.def``       ``a6075430446256bf``
L13, top (release 1.0)                 ``tdec_top/eco/*.def``          ``62c196dbeb5de4ba``
P1, engine (release 1.1)               ``tdec_engine/patch/*.def``     ``c0fa278d5424f71c``
P1, top (release 1.1)                  ``tdec_top/patch/*.def``        ``771ea57b10f8e953``
P1, engine GDS                         ``tdec_engine/patch/*.gds``     ``231c5b5851ca3cfc``
P1, top GDS                            ``tdec_top/patch/*.gds``        ``0f1b0606be224c98``
P2 respin, top (release 1.2)           ``tdec_top/respin/*.def``       ``69da46e80412c5b8``
P2 respin, top GDS                     ``tdec_top/respin/*.gds``       ``df137ca285aaa866``
P2 respin, top netlist                 ``tdec_top/respin/*.v``         ``628a97a63e2e9346``
=====================================  ==============================  ====================

The log ends with the respin's own checks::

    route check: tdec_top respin, 4 passed, 0 failed
    def compare: PASS in 5.6 s with 44 changes listed: logic cells added 0, resized 0, removed as allowed 0, fill added 0, fill removed 0, nets added 6, removed 0, reconnected 19, rerouted 19
    gds compare: PASS 9 base layers unchanged over 261 cells, in 25 s

No sign-off ran on the rebuilt sets. At that commit it would fail its lock
check, because the locked bench is release 1.2's and the commit's ``tb/`` is
release 1.0's with the patches applied by its release trees, so the verdicts
of releases 1.0 to 1.2 remain those of runs SO19 to SO26.
