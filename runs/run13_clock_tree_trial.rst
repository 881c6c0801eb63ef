===================================================
Run 13: TX roots off the rib nets, clock-tree trial
===================================================

This run judged one change to the clock-tree step at the clock-tree stage,
before a release run. Its build/ was a copy of run 12's build up to and
including placement (the same RTL, floorplan and placement scripts), and
``make cts NUM_CORES=8`` reran the clock-tree stage, with its repair, and the
per-lane TX and RX report, on the clock-tree scripts of 9756fe9. It was not
routed. Run 14 repeats the change from an empty build.

Cause
=====

run 12 missed the clk_core insertion target by 1.6 ps (351.6 ps at
u_circuit_table/table_bits[56] against 350 ps at SS). The path of that sink,
traced stage by stage on run 12's routed database and SPEF at SS (arrival at
each driver's output):

.. code-block:: text

   clk_core_trunk_buffer_0/Y      BUFx24_SL   (284.26, 140.67)  fanout 1    32.5 ps
   clk_core_trunk_buffer_1/Y      BUFx24_SL   (284.26,  73.44)  fanout 1    64.7 ps
   clk_core_spine_buffer/Y        BUFx24_SL   (144.72,  73.44)  fanout 2   124.0 ps
   clk_core_spine_buffer_1/Y      BUFx24_SL   (216.00,  73.44)  fanout 2   162.5 ps
   clk_core_rib_buffer_3/Y        BUFx24_SL   (251.59,  72.90)  fanout 6   196.1 ps
   clkbuf_regs_2_/Y               BUFx16f_SL  (250.99,  73.17)  fanout 1   219.5 ps
   clkbuf_0_clk_core_rib_3_regs/Y BUFx16f_SL  (251.32,  69.66)  fanout 4   241.0 ps
   clkbuf_2_1_0_.../Y             BUFx16f_SL  (251.48,  42.12)  fanout 4   268.8 ps
   clkbuf_4_6_0_.../Y             BUFx16f_SL  (261.31,  59.67)  fanout 14  303.5 ps
   clkbuf_leaf_120_.../Y          BUFx16f_SL  (247.75,  59.40)  fanout 24  348.7 ps
   u_circuit_table/table_bits[56]/CLK                                     351.6 ps

``clkbuf_regs_2_`` drives one buffer and stands beside the rib driver. The
tree builder's log of run 12 says why it is there: for each rib net it
reports a net "for macros" with 2 sinks and a net "for registers" with the
rest. The two "macro" sinks are the inputs of the two TX lane roots, which
hung on the rib net. The tree builder puts every load that is not a register
clock pin with the macros, builds a tree of their own for them, and moves
every register of the rib onto a new net behind one more buffer. That buffer costs every register leaf 20.5 ps (199.0 ps at
its input, 219.5 ps at its output) and buys nothing.

Fix
===

The TX lane roots move to a branch of their own (flow/clock_tree.tcl): a
BUFx24 TX feed beside each rib driver on the half-spine net, and a BUFx16f
branch buffer at the middle of the two roots, where the tree builder had put
its own buffer for them. The rib nets then carry registers only, and the tree
builder builds one tree from each rib driver. The specification's Clock
insertion section has the derivation.

Result at the clock-tree stage
==============================

Clock arrivals measured with scripts/measure_clock.tcl at SS on
``4_cts.odb``, in a session that set ``set_wire_rc -clock -layer M5`` before
it estimated the parasitics from placement (the same script on run 12's
clock-tree database reads 390.6 ps for the latest sink, against 351.6 ps
routed, so this estimate reads about 39 ps high). The setting was added to a
copy of the session script for this run and is not in the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - at the clock-tree stage
     - run 12
     - run 13
   * - tree builder's nets per rib
     - 2 (macros, registers)
     - 1 (registers)
   * - latest sink
     - 390.6 ps (u_local_inject)
     - 372.2 ps (u_local_inject)
   * - earliest sink
     - 307.1 ps (schedule SRAM 7)
     - 306.3 ps (schedule SRAM 7)
   * - skew
     - 83.5 ps
     - 65.9 ps
   * - register sinks, rise
     - 327.1 to 390.6 ps
     - 307.0 to 372.2 ps (earliest: TX launch flip-flops)
   * - TX launch flip-flops, fall
     - 355.3 to 361.4 ps
     - 333.4 to 345.2 ps
   * - memory clock pins
     - 307.1 to 350.4 ps
     - 306.3 to 349.4 ps
   * - worst setup slack before / after repair
     - -64.9 / +0.5 ps
     - -48.4 / +3.2 ps
   * - hold endpoints found / hold buffers
     - 1,190 / 2,562
     - 1,228 / 2,673
   * - TX pin skew, all lanes, SS / FF
     - -49.3 to +29.7 / -26.9 to +15.9 ps
     - -49.3 to +29.7 / -26.9 to +16.0 ps
   * - RX data-to-clock skew, SS / FF
     - +5.7 to +35.4 / -8.5 to +7.6 ps
     - +5.7 to +35.4 / -8.5 to +7.6 ps
   * - lane checks failed (``make cts-lanes``)
     - 0
     - 0

The register leaves come about 18 ps earlier and the TX launch flip-flops
about 20 ps earlier; the lane structures, and so the TX and RX lane figures,
do not change. With the estimate's offset of about 39 ps, the routed latest
sink is expected near 333 ps and the skew near 66 ps. The memory taps are
unchanged, so they stand less far ahead of the register leaves, which the
extra 111 hold buffers reflect.

No layout picture was kept for this run, since it was not routed; run 14
has the picture of the same clock tree.
