ECO 2 trials on the routed top of base-top-1
============================================

Trials eco2-a to eco2-i wrote the metal-only stage of commits 8e893bc and
dc2b34c (``flow/eco_metal.py``, ``flow/eco_route.py``,
``flow/eco_timing.tcl``) on ``build/rmf_top/final.odb`` of run base-top-1,
the base of commit 65a2ab7, from the working tree between those commits.
The base of the release differs from base-top-1 (spare groups in the
channel, a new tree), so these trials settled the method, and the release
run gives ECO 2's figures. Routing ran at 4 to 6 threads.

The net search
--------------

The cone of the register file, evaluated over the 2,048 states of
addr_capture[7:0], we_capture, req_seen and done_core with the typical
Liberty's functions, gave 3,563 nets as functions of those registers (tie
cells included). Every term had a net with fewer than 8 loads:

.. list-table::
   :header-rows: 1

   * - term
     - net, loads
     - nets that carry it
   * - access (req_seen and not done_core)
     - net9014, 5
     - 3
   * - write (access and we_capture)
     - _04264_, 2
     - 2
   * - address 0x00
     - _04441_, 3
     - 1
   * - address 0x09
     - net8790, 4
     - 2

All five gates came from group spare_31, 88 um from the centroid of the
joined pins.

The trials
----------

.. list-table::
   :header-rows: 1

   * - trial
     - what ran
     - what it showed
     - what followed
   * - eco2-a
     - net search and spare choice
     - stopped: spare_31_a21oi lies 192 um from the driver of the old D
       net of rdata_core[0] (_25356_), beyond the 150 um rule of the plan.
       The register stands about 190 um west of the decode, so every group
       leaves one long wire.
     - the reach became a reported figure; a wire stands if the extracted
       timing meets, up to 300 um
   * - eco2-b
     - incremental route in the database session, Metal1 to Metal4
     - DRT-0155: the base's guides of untouched net _00019_ use Metal5;
       then the same on touched net _00602_, since the clock range still
       reached Metal5
     - old guides cleared on every net; the clock range set too
   * - eco2-c
     - the same
     - 64 iterations in 22.5 minutes, 5 violations left (shorts on Metal2
       where held nets net10388 and net9940 pass over the pins of
       spare_31_mux2 and spare_31_or2), then DRT-0300 and no wire written
     - held nets crossing the changed pins are released
   * - eco2-d
     - the same, with release
     - segmentation fault in dbITerm::setAccessPoint, from the router's
       access point update on the database
     - the scratch session starts from the rewired DEF
   * - eco2-e
     - scratch from the DEF, release beside every pin of a touched net
     - 18 nets released, among them the scan enable and chain nets beside
       the group; a second global route in the session left guides
       unconnected (DRT-0218); the session then crashed
     - release only beside the pins whose connection the change makes;
       each further round starts again from the DEF
   * - eco2-f
     - one round
     - 5 violations, 3 held nets in them; every held net's regular wire in
       the scratch session read empty afterwards: the router empties the
       regular wires of special nets
     - the check of untouched nets moved to the rewired database against
       the base; the pin's layer and the two above it count for release
   * - eco2-g
     - rounds, 0.3 um release margin
     - round 1: 1 violation, 1 net released; round 2: 0 violations. The
       copy stopped: the Python binding of dbWireDecoder.getRect takes
       reference arguments
     - patches copied from dbWire.getShape
   * - eco2-h
     - rounds and copy
     - 14 touched and 10 released nets rerouted, 29,417 other nets equal to
       the base shape by shape. Timing on the ECO's extraction: setup
       +0.162 ns (slow), hold +0.084 ns (fast), +0.048 ns (shift, fast),
       no design rule miss; the new paths +3.175 ns setup and +0.394 ns
       hold at least. Sign-off (run so-eco2-a): equiv passed; frozen
       failed on Metal1 to Metal4, which the table listed
     - the table lists the layers above Metal4, since the check compares
       the listed layers with the start
   * - eco2-h, frozen again
     - sign-off run so-eco2-b
     - frozen failed on Via4 and Metal5: released net10072 (1,165 um) had
       lost its Via4 to Metal5 in the reroute
     - a net with shapes above Metal4 is never released
   * - eco2-i
     - the stage of commit dc2b34c
     - round 1: 1 violation; round 2: 0. 23 nets rerouted (14 touched, 9
       released), 29,418 others equal to the base. Sign-off run so-eco2-c:
       frozen passed, 13 of 13 items (ports, pins, pin order, outline,
       placement, clock tree, base layers and the six layers above
       Metal4)
     - eco2-i was not extracted or timed again

``make eco2-bad`` (commit 5e9c134) then failed as it must on the eco2-i
build: the decode of 0xA5 stopped the net search ("no net carries the term
addr_lines"), and 7 ns of setup uncertainty on clk_core failed the timing
check with 20,144 misses.
