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

ECO 1 layouts
-------------

The same edit of the kit's deck (written to ``/var/cache/strict22/strict.drc``
at 887c7ab) ran once on each ECO 1 GDS of the 2.1 release build, whose
checksums equal release 1.1's (base ECO ``8cc4ed4a...``, final ECO
``9f0d8669...``). The two runs went side by side, each with its report
path given in full, and the exit status was kept:

.. code-block:: shell

   klayout -b -r /var/cache/strict22/strict.drc \
       -rd input=/var/cache/feldspar-rel21/base-eco1/final/feldspar_bf.gds \
       -rd topcell=feldspar_bf -rd report=/var/cache/strict22/base-eco1.lyrdb
   echo "exit $?" > /var/cache/strict22/base-eco1.status

.. code-block:: text

   base-eco1:  31 categories, 0 items, exit 0, 8 min 47 s, /var/cache/strict22/base-eco1.lyrdb
   final-eco1: 31 categories, 0 items, exit 0, 9 min 15 s, /var/cache/strict22/final-eco1.lyrdb

Both reports list the deck's 31 rules and no marker, so the nets that
ECO 1 changed meet the ratios under the stricter counting too. The
stricter deck has now run on every delivered GDS file.
