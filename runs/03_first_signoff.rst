=====================================================
Run 03: first routed database and whole sign-off runs
=====================================================

The flow was carried from placement through the clock tree, routing, fill
and the GDS merge, and the whole sign-off was run on the routed database,
three times, with one cause fixed between runs. The first outline was
used (189.97 x 126.63 um, 51.3% after routing).

The runs are listed below.

===  ======================  ==============  =====================================================
Run  Setup SS / hold FF, ps  Verdict         Failing checks and fix
===  ======================  ==============  =====================================================
1    +42.7 / +7.1            FAIL            electrical: a hold BUFx2 drove a 15-pin mask bus
                                             (575 ps slew against 320); ten ports had no buffer.
                                             structure: 38 unread inputs (``eq_sample`` bits 11:10
                                             of each sample). Fix: repair after hold,
                                             ``buffer_ports``, unread bits listed with the
                                             specification's reason (the fold keeps bits 9:0)
2    +62.9 / +2.8            FAIL (record)   the project's four-state run left ``dec_llr_last``,
                                             ``pcs_last`` and three ``scan_out`` bits unknown
                                             after reset. Fix: the top control bits of the
                                             output registers are reset (RTL), and every scan
                                             chain ends on a reset flop
3    +66.4 / +7.8            FAIL (record)   only ``record``, for want of ``runs/signoff.csv``
===  ======================  ==============  =====================================================

Run 3 gave 28 passing checks, IR drop 1.62%, power 33.35 mW (19.6 mW of
it the macros' stated power, so the build-time Liberty copies without
power groups work as intended), DRC 0 against the flow's deck and LVS
clean. Mutants: 28 of 30 and 17 of 20 caught; coverage 98.8% of lines and
95.9% of branches. No endpoint failed at 833.3 ps (WNS +22.1 ps after
routing). The sign-off took 19 minutes and 5.9 GB at its peak.
