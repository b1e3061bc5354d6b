Tile ECO for the hand-off
=========================

The ECO stage (``flow/common/eco.tcl``) was run on the routed tile of ``tile_08_rebuild`` with sign-off's
extraction of it (``build/signoff_tile_v3/parasitics``, equal to what ``make tile-eco-parasitics`` writes
but for the date line), to split the bank-select net that breaks the slew limit. Its result is FLOW_VARIANT
``eco``, which ``make tile-handoff`` now makes and which sign-off and the top take.

First attempt: 10 ps hold margin
--------------------------------

``make tile-eco ECO_PARASITICS=build/signoff_tile_v3/parasitics NUM_CORES=6`` (commit 44364cf):

* before: setup +2.9 ps (slow), hold +2.8 ps (fast), 40 slew violators at the fast corner;
* split ``net3006`` (92 loads, 347.7 ps against 320 ps) and ``net3301`` (69 loads, 310.7 ps, within the
  10% margin) into four groups each behind a BUFx12f;
* repair_design changed nothing; hold repair to 10 ps inserted 149 buffers on 153 endpoints;
* detailed routing stopped twice with DRT-1231 (no access point) on scan-enable pins of weight-bank flops
  whose nets the ECO had not changed (``net3214``, then ``net3190`` after 70 minutes). The stage removed
  that one net's wires each time and routed again; the third route stayed at 585 violations (435 metal
  spacing, 77 shorts, 61 end-of-line keep-out, 8 end-of-line spacing, 4 cut shorts, most of them beside the
  split nets at the tile's west edge) from its second pass to its 64th, and the stage stopped on them.

Two changes followed (commit 54b0460): the hand-off ECO repairs hold without a margin, since the tile's
hold passes at sign-off and the ECO's purpose is the slew; and a second DRT-1231 now removes every signal
wire, so that the block is routed afresh from its guides.

Second attempt: no hold margin
------------------------------

``make tile-eco ECO_PARASITICS=build/signoff_tile_v3/parasitics ECO_HOLD_MARGIN=0 NUM_CORES=6``: the same two
nets split, no hold buffer, 8 cells added and 27,255 locked, the wires of the two split nets removed.

Detailed routing stopped with DRT-1231 at the same pin as the first attempt's first
route (``u_weights.bank_word[5].word_data[35]`` SE), 30% into its first pass, so the pin's trouble does not
come from the hold buffers. The stage removed the wires of the five nets on that flop (its gated clock, data, scan
enable, scan input and output) and routed again: the first pass ended at 624 violations. The run was stopped in its
second pass, so whether that route would have come clean is not known.

Third attempt: padding round the new cells
------------------------------------------

To test whether the new cells block the pin, the stage got ``ECO_PAD_SITES`` (sites kept empty on both sides
of every added cell while they are legalized) and ran into a variant of its own: ``make tile-eco ECO_VARIANT=eco_pad ECO_PARASITICS=build/signoff_tile_v3/parasitics
ECO_HOLD_MARGIN=0 ECO_PAD_SITES=2 NUM_CORES=6``. The 8 split buffers were placed with 2 sites on each side,
and the first route stopped with DRT-1231 at the same SE pin as before. So the new cells are not the cause:
the router cannot reach that pin again on the routed base, whatever the change.
The stage then removed the wires of the flop's five nets, and the next route's first pass ended at 667
violations (624 in the second attempt). That run too was stopped in its second pass, so whether it comes clean
is not known. A next attempt should compare the ECO's route with the
flow's on that pin: a detailed route of the unchanged base database would show whether any reroute of the
routed tile meets the same DRT-1231.

Result
------

No ECO variant was written. The tile handed to the top stays the base of ``tile_08_rebuild``
(``TILE_HANDOFF`` defaults to base), and its slew row stays in ``signoff/pending``. The next attempt should
find what blocks the access to that SE pin (the new cells near it, or the stage's route settings against the
flow's) before routing again; the stage now routes the whole block afresh after a second DRT-1231.

