Top clock taps, judged at the tree and at global route
======================================================

The top's tree step (``4_1_cts`` with the post-CTS hook) was run again on the placement of
``top_07_rebuild`` in three scratch flow variants (``trial``, ``trial2``, ``trial3``, each from links to that
run's stages 1 to 3), with the tile's views of ``tile_08_rebuild``. ``trial2`` and ``trial3`` were also taken
through global routing with its repair (``do-5_1_grt``, four threads). Nothing was routed in detail. The
base is ``top_07_rebuild``, whose sign-off found hold misses at the weight SRAM 4, 290 hold buffers in shift
and, in flat timing, tile-unload paths into the merge unit 8.8 ps short of hold.

Causes read in the base
-----------------------

The post-CTS hook hangs each late clock pin on the register tree at the tap that best meets a target
arrival, scored by the arrival's distance from the target plus a weight per um to the pin. Three of its
choices missed their targets by far::

    u_sram_weight0 clock on clknet_5_10_0_clk_regs at 488.9 ps, 5.3 um away, 0 repeaters, its drivers at 517.4 ps
    u_sram_weight4 clock on clknet_5_19_0_clk_regs at 465.5 ps, 40.3 um away, 0 repeaters, its drivers at 501.8 ps
    register domain at 867.7 ps in scan, test clock moved to clknet_4_5_0_clk_regs at 418.9 ps, 30.5 um away, 0 repeaters, now 610.7 ps

At 1 ps/um the SRAMs took near taps with a lead of 28 to 36 ps over their drivers instead of 100 ps, and at
3 ps/um the register domain's test clock stayed 106 ps behind the core registers' mean of 504.7 ps. The
early taps that meet both targets lie 100 to 200 um away.

Flat timing of the base at the fast corner showed the tile-unload miss in full::

    u_tile3/clkbuf_tap_u_tile3_clk_2/Y ... u_tile3/u_unload.unload_row[0].value[3]$_DFF_P_/CLK   250.8 ps
    clkbuf_5_25_0_clk_regs/Y  (46.5 fF)  -> clkbuf_leaf_121_clk_regs/A  slew 178.9 ps, wire 59.4 ps
    u_merge.south_unload_q[75]$_DFF_P_/CLK                                                     385.0 ps
    slack (VIOLATED)                                                                            -8.8 ps

The tree builder hung the tile's clk pin high in its macro tree (130.7 ps at the pin, so the tile's
registers ran at 250.8 ps against the top's mean of 313.2 ps), while the merge register sat behind a 95 um
leaf wire, 72 ps after the mean.

Changes tried
-------------

* ``trial``: the SRAMs and the test clock weighted at 0.5 ps/um, like the lockups.
* ``trial3``: as ``trial``, and each tile's clk pin taken off the tree builder's macro tree and hung on the
  register tree where the tile's registers, 226 ps (the tile's slow insertion delay at sign-off) behind the
  pin, meet the top's mean; the tree buffers left without loads are removed.
* ``trial2``: as ``trial3``, with ``CTS_BUF_DISTANCE = 60`` for the long leaf wires.

Results
-------

==============================  ===============  ================  ================  ================
figure                          base             trial             trial3            trial2
==============================  ===============  ================  ================  ================
registers' mean after the tree  504.7 ps         504.7 ps          504.7 ps          491.2 ps
weight4 clock tap               465.5 ps, 40 um  340.7 ps, 170 um  340.7 ps, 170 um  356.2 ps, 147 um
register domain in scan         610.7 ps         520.9 ps          533.1 ps          536.7 ps
hold buffers after tree, func   2,801            2,466             2,265             2,086
hold buffers after tree, shift  290              152               175               280
setup after the tree            -4.6 ps          -5.3 ps           -39.5 ps          -32.5 ps
hold buffers at global route    343              not run           418               303
setup at global route           +25.6 ps         not run           +24.7 ps          +24.8 ps
hold at global route (15 ps)    +5.5 ps          not run           +1.2 ps           -1.1 ps
hold buffers in all             3,434            not run           2,858             2,669
==============================  ===============  ================  ================  ================

Setup after the tree fell in ``trial3`` and ``trial2`` on the activation inputs into ``u_loader``, whose
registers sit about 40 ps after the mean in every variant, so that hold repair strings four or five HB1xp67
into their 613 ps input budget. The repair at global route brought setup back to its 25 ps margin in both.
In ``trial2`` one such input (``u_loader.input_data[52]``) stayed 1.1 ps short of hold at the estimate.

The changes of ``trial3`` went into ``flow/baelo_bsa/post_cts.tcl`` and ``config.mk``
(``BSA_TILE_LATENCY = 226``): 576 fewer hold buffers and a tap for each late pin within its target.
``CTS_BUF_DISTANCE`` was left out, because it left a port path short of hold at global route for 189 buffers
fewer. The long leaf wire at the merge unit is therefore not yet mended by the tree.

Not checked
-----------

None of the variants was routed in detail or signed off, so their figures are the global-route estimate's.
Whether the merge unit's leaf wire stays long in a rebuilt tree, and flat timing of a rebuilt top, are open.
