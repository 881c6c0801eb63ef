====================================================================
Run 16: make signoff of 8523f4b, the ECO slows the core reset's root
====================================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` of 8523f4b on a copy of run 14's
build (the base stages were reused by their digests; the views, the ECO and
the checks ran). The make stopped in the ECO's final timing check; its logs
are not kept.

.. code-block:: text

   SS func   setup  -98.2 ps   hold +3.72 ps
   SS shift  setup +1307.9 ps  hold +13.2 ps
   TT func   setup  +11.2 ps   hold +9.55 ps
   FF func   setup  +14.7 ps   hold +4.07 ps

Cause: for the reset term of each copied cone, the netlist patch took of the
equal nets the one with the fewest loads, which is core_rst_sync_n, the root
of the core reset's buffer tree (driven by u_core_reset_sync/_5_, one load in
run 14). It took 62 new loads: slew 243 ps, and the cell delay rose from 39.8
to 103.0 ps, on the path from u_core_reset_sync/stage2 to the TX output stage
of lane 0 (fall_pair[19]), which had 7.9 ps of slack in run 14.

Fix, in 14d7b2c: each register's cone is copied on its own; of equal nets the
patch takes the one nearest the register in its old cone, then in the old
cones of the other bits of the same register vector (an inverter on a nearer
complement, shared by the registers that use it); and it fails where a
database net would take more than twice its loads as new loads (at least 8
allowed). Run 17 is the make signoff with the fix.
