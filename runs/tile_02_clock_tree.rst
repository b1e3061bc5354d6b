Tile clock tree
===============

The placed tile of the first run was taken through ``make tile-cts``, to try the post-CTS hook: the stock
tree is built with ``SKIP_CTS_REPAIR_TIMING = 1``, then ``flow/common/post_cts.tcl`` sets
``::clock_tree_built``, reads ``constraints/bsa_tile.sdc`` again so that the port budgets count from the
registers' mean clock arrival, and repairs setup and hold (10 ps hold margin). Timing is with propagated
clocks and placement parasitics.

Results
-------

============================  ==============  ==============
figure                        placed (run 1)  clock tree
============================  ==============  ==============
WNS, slow                     +68.4 ps        +3.3 ps
worst register path, slow     +68.4 ps        +32.1 ps
hold WNS, fast                +0.8 ps         +9.0 ps
area                          3,880 um2       4,144 um2
utilization                   64%             69%
SLVT share (taps aside)       23.2%           22.6%
============================  ==============  ==============

The hold repair inserted 267 buffers for 727 endpoints, most of them broadcast and weight inputs with a
minimum input delay of 0.

Cause
-----

The clock gates' enables now bind. CTS puts the 33 ICGx1 on a tree of their own and drives 64 to 192 flops
from each, so a gate's clock pin sees the edge at about 117 ps while the flops see it at about 250 ps. The
enable must settle before the gate's own edge::

    Startpoint: weight_bank (input port clocked by clk)
    Endpoint: u_weights.bank_word[5].u_icg.u_cell (rising clock gating-check end-point clocked by clk)
                          258.0  258.0   clock network delay (propagated)
                          472.0  730.0 v input external delay
         1    8.6  136.1   98.1  936.8 ^ _40071_/Y (AND3x1_ASAP7_75t_R)
                          117.4 1060.8   clock network delay (propagated)
                          -83.5  947.3   library setup time
                                   3.3   slack (MET)

Setup repair started from -31 ps on the unload gates' enables and only swapped threshold voltages, because
DONT_USE_CELLS keeps the ICG cells out of sizing, and the AND3x1 that drives 8.6 fF was left alone.

Not checked
-----------

This run is a trial of the hook and was not part of the placement sign-off. Routing, extraction and a
whole sign-off run were not done, and the chains were not stitched.
