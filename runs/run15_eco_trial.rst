=====================================================
Run 15: first trial of the release 1.2 ECO on run 14
=====================================================

A trial of the ECO stage (Functional ECO of release 1.2 in the
specification) on run 14's final database, in a build of its own, with the
stage's scripts as committed in f733899 before the pin-access step of
eco/place.tcl. Nothing of it was signed off; its logs are not kept.

What it decided
===============

- The comparison of the two netlists finds exactly the 68 registers of the
  derivation (bit 0 of every counter) over 524,288 random states, of 6,805
  registers compared. The changed modules are u_register_port and, by a
  synthesis difference that changes no register's next state,
  u_local_inject.
- The edits added 237 cells and removed 132; 628 nets had a changed pin.
  Placement moved no start cell; the new cells went at most 1.1 um from
  their centre, 311 fillers were lifted and 439 fill cells put in the gaps.
- A first route of the 628 nets alone stopped at 49 violations, mostly M2
  shorts and end-of-line spacing at new pins under held M2 wires. The fix,
  now in eco/place.tcl: held nets with M1 or M2 wiring or V1 or V2 vias over
  a new cell are routed again with the changed nets (365 nets). The 993 nets
  then converged in the detailed router (2,080, 301, 201, 14, 9, 9, 0
  violations), 75,237 held nets stayed unchanged, and the route took 56
  minutes with four threads and 14.5 GB.
- The frozen check of sign-off on the placed database found the pins, pin
  order, outline, clock tree and placement unchanged, 237 cells added and 132
  removed (221 s).
