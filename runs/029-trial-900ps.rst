==================================================
029: trial of release 1.3's RTL at a 900 ps lclk
==================================================

Release 1.3's RTL (release 1.2's with the flush bits of ``QUEUE_STATUS``) was
synthesized at 900 ps and laid out with release 1.2's flow and settings,
unchanged, to find out which paths the faster grade breaks. The layout went
through global route and, since a whole layout takes about five minutes, on to
the routed database, its views and the sign-off's ``slack`` and ``clocks``
checks (``--only slack,clocks``). Paths were read by class with
``flow/path_classes.tcl`` (``make build/layout/STAGE.classes.rpt``), which
times ports against their budgets with no margin and no reconvergence credit,
as the timing models see them.

Synthesis warned that the clock could not be reached and relaxed every path
to the one it could not mend::

   [FLOW-040] 49929 cells, 18772 of them registers, area 11984.1; the clock
   of 900 ps is missed by 245 ps, by an estimate of the layout
   [FLOW-046] the latest path runs from u_egress.u_io_out.shown$_DFF_P_/QN to io_data[250]

That path is the select of ``u_io_out``'s output mux, ``taken = shown &
ready_sample``, which an inverter tree spreads over the 514 bits of
``io_data`` (``INVx2``, ``INVx6``, two ``INVx13``, ``OR2x6`` and ``AO32x2``,
245 ps late by synthesis's estimate). The other paths that synthesis left late
followed from the relaxed clock: the register bank's 32-bit counters came out
as ripple chains of 22 cells.

Layout repaired the rest. Worst setup at SS on the routed, extracted design
and the class report:

=====================================  =========  ==============================================
class                                  slack, ps  worst path
=====================================  =========  ==============================================
north outputs (model)                  +14.0      ``u_io_out.entry[0][28]`` to ``io_data[28]``
                                                  through the select's ``AOI21``/``AO21``
west inputs (model)                    +46.4      ``link_rx_valid`` to ``input_data[488]``: the
                                                  enable, ``AND2x2``, three inverters, a
                                                  ``BUFx6f`` and the ``AO32x1`` hold mux
east and south (model)                 +249.0,    ``mc0_data[191]``; ``scan_out[10]``, a scan
                                       +70.9      port at half the lclk period
register bank counters                 +19.4      ``idle_flits[2]`` to ``idle_flits[31]``, 22
                                                  cells
ingress credit unit                    +22.1      queue 0 ``drop_valid`` to the M2S RwD
                                                  ``owed`` adder, six ``FAx1``
queue write 1                          +26.2      lclk reset synchronizer to ``out_total``
slot decode                            +37.2      ``beat_index`` to ``ch0_base``
region gate enable, queue write 1      +41.1      lclk reset synchronizer, 11 cells
register gate enables                  +41.1      (the region gate above)
=====================================  =========  ==============================================

The sign-off's own checks on that layout::

   PASS  slack        36 of 36 items passed, 558 s
   PASS  clocks       28 of 28 items passed, 1804 s
   figures: setup_slack_ns=0.025206 hold_slack_ns=0.014553
   port_skew/func/SS/lclk 0.04115 ns (at most 0.045), u_queue0.u_write.stage_high[73]$_DFF_P_/CLK

``check-views-top`` on its views found no negative model slack, worst per
edge at SS west +46.4, north +14.0, east +249.0, south +70.9 ps (release
1.2 at 1.0 GHz: +96.2, +74.1, +258.9, +128.6 ps). The reset pins' hold
through the models read 13 to 68 ps negative, as in release 1.2, and stay
out of the read-back.

Hold cells and the early groups
===============================

Release 1.2's early offsets (ingress 15 ps, slot decode and the queue writes
30 ps) were kept. Hold cells by class, with the setup slack of the paths
launched from and captured in each early group:

===========================  ===========  ===========  ==================
class                        run 024      run 029      group setup, ps
                             (1.0 GHz)    (900 ps)     launched/captured
===========================  ===========  ===========  ==================
scan shift                   161          154
west inputs                  597          571          ingress +37.2/+22.1
queue write hop              385          280          qw0 +22.1/+34.3,
                                                       qw1 +28.0/+26.2
register-file inputs         769          736
other functional             388          445          decode +85.9/+37.2
all                          2,300        2,186
===========================  ===========  ===========  ==================

Setup keeps the early offsets at 900 ps: every early group has at least
22 ps, none of its worst paths runs through the offset's short side, and the
hold cells stay under the 2,300 budget. The budget is therefore not derived
again.

Diagnosis and what followed
===========================

The grade closes with release 1.2's flow, but with less margin at the ports
than the timing models need, and the synthesis report names the north select
as the cause of the relaxed clock. Two RTL changes follow from these reports:

* North outputs (``FLOW-046`` above and the north row): the output buffers
  take the mux select from copies of the transfer flop, one per 16 bits,
  and the valid from a flop of its own (run 030).
* West inputs (the west row): ``u_ingress.input_data`` loads on every open
  edge, so ``link_rx_valid`` drives one flop and no longer the 513 enables
  (run 030).

Nothing was changed for the counters, the credit unit or the enables, which
close with more than 19 ps.
