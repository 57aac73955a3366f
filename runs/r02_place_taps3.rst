Run r02: first placement at TAPS = 3
====================================

The first pass through placement (``make flow-timing``) ran on the
``TAPS`` = 3 netlist of r01, before ``TAPS`` was set to 2. The core was
261.8 x 130.7 um at 50.7% utilization, with the macros in two rows along
the north and south edges of the east side, scan flops swapped in and
stitched, OCV derates and setup uncertainty in, and ideal clocks.

Worst setup slack at the slow corner was -177.7 ps with a total of
-200.4 ns, far from the -50 ps that the stage allows. The report's worst
endpoints fall in five groups:

::

   u_config.response_word[4] -> u_config.cfg_out_data[1]             -177.74
   u_slicer.l8_decision[6]   -> u_detector.pd_scaled[8]              -166.52
   u_filter.g_delay.delay_line[7] -> u_filter.product_high[2][62]    -164.93
   u_updater.done_mu[0]      -> u_filter.g_shadow[1].taps[136]       -159.71
   u_updater.tag3_bank       -> u_updater.product[2][62]             -158.70

The tap read-back selects one of 16*TAPS taps and the response header in
one cycle. The phase detector, the filter's L5 products, the updater's
scale-and-add into the shadow taps and the read-data select ahead of the
updater's products each carry one level of logic too many for 1 GHz at
the slow corner once placement adds wire. These paths were taken back to
the RTL, as the next runs record.
