=================================================================
Run 21: hold buffers on run 20's routed database, by hand, trials
=================================================================

Sessions run by hand on a copy of run 20's routed database (5_route.odb after
the TX tuning and the clock taps) and its parasitics, in a scratch folder,
with the scripts of the commit named in each row and the thread counts of
the stage (two threads for the timing sessions, four for the route). They
decided the hold-buffer step of the routed-fix stage.

.. list-table::
   :header-rows: 1

   * - trial
     - scripts
     - result
   * - hold step with a buffer list, functional mode
     - 63421fb
     - the three misses of run 20 written to the list; a first version that
       went on after a failed swap crashed the timer (stale path ends), and
       63421fb takes every endpoint's name first
   * - hold step, shift mode, on the buffered database of the next row
     - 63421fb
     - two more misses, u_core_reset_sync/stage1 and stage2 RESETN, -4.19 and
       -4.36 ps at FF
   * - buffers (one per 10 ps) for the five misses, route of the 11 changed
       nets alone
     - 63421fb
     - 7 buffers; the scratch route ended after 1,269 s with three shorts on
       M2, where held nets of the circuit table and a schedule unit ran over
       the synchronizer's new buffers, and the route script stopped. Fixed in
       661e6b6: held nets on M1 or M2 over a new cell are routed again (13)
   * - the same with 661e6b6
     - 661e6b6
     - 24 nets routed, 0 violations, 76,411 held nets unchanged (533 s).
       After extraction, wdata_in[40] kept only 0.79 ps: one buffer gained
       4.8 ps, since it also took the pin's load off the inverter. Fixed in
       25515f6: one buffer for each 5 ps, at most six
   * - the same with 25515f6
     - 25515f6
     - 12 buffers (5, 2, 2, 2 and 1), 16 nets with changed pins and 22 held
       nets routed, 0 violations, every held net unchanged (676 s). Hold step
       in both modes: no endpoint under 1 ps. Worst slack by corner and mode
       below

.. code-block:: text

   SS func setup   1.47 ps hold  4.66 ps   SS shift setup 1442.83 ps hold 24.24 ps
   TT func setup  10.57 ps hold 13.74 ps   TT shift setup 1563.50 ps hold 13.74 ps
   FF func setup  13.29 ps hold  2.85 ps   FF shift setup 1628.49 ps hold  2.85 ps

The worst setup path at SS, from u_core_reset_sync/stage2 to lane 3's TX
launch flip-flop fall_pair[33] (a half-cycle path), had 3.68 ps before the
buffers and 1.47 ps after. Its data path is the same to 0.01 ps; the
synchronizer's clock arrives 1.66 ps later (345.43 against 347.09 ps, with a
slew of 21.33 against 19.21 ps), because its clock leaf runs past the new
buffers beside the synchronizer and was among the held nets routed again.

These were trials: the stage itself, run by ``make signoff`` in run 22, gave
the figures of the release.
