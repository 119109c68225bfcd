=====================================
r11: first whole sign-off of the top
=====================================

The whole sign-off ran on the top routed at commit 328dbc5 (the flow of
r09 with the AHB slave's reset fixes), with the partition's passing run
of r10 as its level. It passed 24 checks and failed six:

::

   SIGNOFF FAIL rishi_cdeq (not signed off): 24 passed; failed: gatesim, structure, crossings, ir, slack, record
   PASS  drc          3 of 3 items passed, 2365 s
   PASS  lvs          7 of 7 items passed, 648 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=127.91 period_ns=0.909 setup_slack_ns=-0.4632 hold_slack_ns=-0.003541

The failures, their causes and what followed are listed in the following
table.

=============== ============================================ ==========================================
Check           Seen                                         Cause and follow-up
=============== ============================================ ==========================================
structure       ``ahb_htrans[0]`` unread                     the slave treats NONSEQ and SEQ alike;
                                                             listed with the other unread AHB inputs
slack           shift setup -463 ps, ``test_mode`` to        the slave's ready took the reset
                ``ahb_hreadyout``                            synchronizer after its test-mode bypass;
                                                             it takes the release stage itself since
                                                             commit 38f16a5, not yet re-timed
slack           shift hold -3.5 ps at FF (``scan_in[22]``    hold is repaired in func and shift at SS
                to ``u_stream1/scan_in[6]``), -0.95 ps at    and FF only; open
                TT
crossings       a fabric flop ends a top chain and drives    open: the top's scan outputs need their
                ``scan_out[67]``, timed on ``clk_sample``    own constraint or listing
crossings       the ``scan_en`` synchronizer entry matches   open
                nothing
gatesim         ``test=testmode`` fails on the final         the bench left test mode with
                netlist from every start                     ``test_mode`` falling 5 ns before
                                                             ``scan_en``, so functional edges reached
                                                             scan flops with their scan enable high;
                                                             it now drops ``scan_en`` first, and
                                                             gatesim passes 18 of 18 on this layout
ir              6.54% on VDD, 6.11% on VSS at ``u_stream3``  open: the top grid feeds each partition
                against 1.8%                                 through its 13 M6 pin straps
record          no row for the top                           recorded once the top passes
=============== ============================================ ==========================================

Each open item stands in signoff/pending with its figure. At commit
38f16a5 the top no longer reaches detailed routing from a clean build:
hold padding on global routes costs setup on ``u_stream1/scan_in[6]``
(-26.6 ps against the flow's entry limit of -20 ps), so the top's routed
database of this record is the last one made.
