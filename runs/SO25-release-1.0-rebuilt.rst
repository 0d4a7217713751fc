SO25, SO26 and F5: release 1.0 signed off again from the reorganized repository
================================================================================

``make signoff RELEASE=release_1_0 SIGNOFF_ARGS=--record`` ran end to end in
a clean checkout of commit ``86c629c``, with ``build`` linked to an empty
folder (build b22), at 7 layout threads, after release 1.1 and 1.2 had moved
into ``eco/``. It laid both levels out to their ECO sets (L13), ran the
whole sign-off of release 1.0's configurations, ``signoff/tdec_engine.toml``
(SO25) and ``signoff/tdec_top.toml`` (SO26), and then the floorplan checks
and the own checks on both ``eco`` sets (F5, ``checks: release_1_0, engine
set eco, top set eco``). It took 34 minutes and exited 0.

Its purpose was the record: ``runs/signoff.csv`` held, under the names
``tdec_engine`` and ``tdec_top``, the figures of SO19 and SO20, which
release 1.1's sets had given when those configurations judged them. Since
commit ``c0e4a8d`` the two names judge release 1.0 again, so the rows no
longer matched what their configurations measure. The ``--record`` runs
wrote release 1.0's figures in their place; the rows of release 1.2 stay.

.. code-block:: text

   SIGNOFF PASS tdec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN tdec_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The figures equal those of SO11 and SO13, which judged the same layout:

=====================================  ======================  ======================
Figure                                 Engine (SO25)           Top (SO26)
=====================================  ======================  ======================
setup / hold slack                     +0.295 / +0.088 ns      +0.147 / +0.076 ns
power on the workload                  97.23 mW                413.94 mW
cell area                              1,033,424 um2           337,435 um2
lines / branches covered               99.2% / 97.2%           98.8% / 97.5%
mutants caught, all / control          93.3% / 95.0%           86.7% / 95.0%
=====================================  ======================  ======================

The own checks passed on the ECO sets: flat timing +0.200 / +0.070 ns in
functional mode and +12.316 / +0.070 ns in scan shift (setup slow / hold
fast), the IR sum 0.088% on both rails, hold buffers 1.29% and 1.98%, the
channels, the SRAM gaps and the flush of 5 and 23 chains, as in F2. The
floorplan checks of the later sets, which ``pnr-check`` also builds and
runs, passed as in F4 but for the pending outline.
