Stricter antenna deck on both revisions
=======================================

The sign-off's antenna check and the kit's ``antenna.drc`` count a gate as
protected when any diode shares its net, even one that only a higher metal
joins. A stricter copy of the kit's deck, made at run time by the edit
below, counts a diode only on the layers through which it already reaches
the gate, so a gate whose diode joins it above a layer is judged on that
layer without it:

.. code-block:: shell

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > /tmp/strict.drc
   klayout -b -r /tmp/strict.drc -rd input=build/REV/final/feldspar_bf.gds -rd topcell=feldspar_bf \
       -rd report=build/antenna/REV.lyrdb

It ran once on each revision's merged GDS from the release checkout of
commit 48f8454, side by side, in 28 minutes each (21.3 million polygons).
Both reports list the deck's 32 rules and no marker:

.. code-block:: text

   base:  32 categories, 0 items, exit 0
   final: 32 categories, 0 items, exit 0

Neither the deck nor its copy is committed. The run is not part of
``make signoff``, because it takes half an hour and the sign-off's own
antenna check passes on both revisions.
