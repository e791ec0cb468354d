Floorplan
=========

The LFE5U-85F has its block RAMs in four rows (y = 22, 46, 70 and 82, 52 blocks each) and its multipliers in three rows (y = 10, 34 and 58, 52 each). The image uses 147 of the 208 blocks and 96 of the 156 multipliers, so the symbol buffers alone fill almost two block RAM rows and the precode array almost two multiplier rows. The change of carrier from 51 to 56 PRBs adds no block RAM, multiplier, pin, bank or clock, so the placement below serves both. The PHYs enter on the top edge near the middle, links 0 and 1 leave on the left edge and links 2 and 3 on the right, each pair with one link in the upper and one in the lower bank, and the host pins sit on the bottom edge.

We fix the multipliers and most block RAMs by hand in ``constraints/floorplan.py``, which nextpnr runs before placement (``--pre-place``). The placer still places every LUT and flip-flop. The script finds its cells by instance name and stops with an error when a count differs from the one it expects, and CI runs it on the packed design for that reason.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Cells
     - Place
     - Reason
   * - Multipliers of subcarrier 0, 1, 2, 3
     - 24 each, left and right half of DSP row 34 (subcarriers 0 and 1) and of row 58 (2 and 3), layers in order, k1, k2 and k3 side by side
     - A subcarrier's products all go to one adder tree. Zones keep the tree beside its 24 multipliers and the eight layers' data operands of that subcarrier in one place.
   * - Each zone's copy of a layer's two mantissas and exponent (21 flops)
     - the 11 slices nearest that layer's three multipliers
     - The buffer word goes to all four zones. Its route ends on these flops, so the shift, the pair sum and the staging registers behind them stay inside the zone.
   * - Symbol buffers, layers 0 to 3 and 4 to 7
     - 48 blocks each, centred in EBR rows 70 and 82, a layer's 12 blocks side by side with the three depths of a bank adjacent
     - Every block output is registered next to its block and the bank's depth is picked after those registers, so the blocks of a bank must be neighbours.
   * - Weight store
     - 24 blocks centred in EBR row 46, the two depths of a column adjacent
     - The 432-bit weight row goes to all four multiplier zones, and row 46 lies between the two DSP rows.
   * - Frame FIFOs
     - 16 blocks centred in EBR row 22, in the order of the PHY pins (ports 1, 0, 2, 3)
     - The receive MAC runs on the port's own clock next to its pins and writes the FIFO.
   * - Framer buffers
     - two end blocks of EBR row 22 (links 0 and 2) and of row 70 (links 1 and 3)
     - Each framer buffer sits beside its link's bank.

   * - MISO sample flop, first flop of the reference-edge synchronizer
     - the slice nearest the ``flash_miso`` and ``ref_clk`` pins
     - Both paths start outside any timed clock relation (the pad, and the toggle on the reference clock), so nextpnr does not pull them short. The crossing check bounds them at 5 ns and one ``ctl_clk`` period.
   * - First flops of the 1PPS and strobe synchronizer (``u_strobe_sync``)
     - the two slices nearest the ``pps_in`` and ``strobe_10ms`` pins
     - The route from the strobe pad is part of the marker offset (Timing budget of the external interfaces, Marker timing in the device), and the placer had put these flops 3.5 to 3.8 ns of routing away from the pads. The crossing check bounds the route at 1.5 ns.

   * - Each framer's copy of ``sym_start``
     - the slice nearest the framer's first buffer block
     - The framer's read control behind it is about ten LUT levels deep, and the placer had put the register next to the timing unit on the far side of the die.

The remaining blocks (claim table and counter snapshot) and all other fabric cells are left to the placer.

The array's own out-of-context run (``make -C tb/array pnr``) uses the same script with ``FLOORPLAN_SCOPE=array``. Its netlist has no block RAMs and no pins, so only the multiplier zones and the zone copies are fixed, and the script stops if it finds a block RAM in that mode. The fallback image is placed with ``FLOORPLAN_SCOPE=fallback``, which fixes only the flops at their pins (flash MISO, reference toggle, 1PPS and strobe), because its strobe route has the same 1.5 ns bound in the crossing check. The whole image leaves the variable unset.

Why it is needed
----------------

Without a floorplan the static placer mixed the four subcarriers' multipliers along both DSP rows and split the blocks of a bank over different rows. ``scripts/net_demand.py`` measures the half-perimeter of every placed net by the block that drives it. Without constraints the multiplier output nets averaged 43 to 45 tiles, the decompressor outputs 25 and the block outputs 19. With the committed floorplan they average 8 to 9, 10 and 4 tiles, and the total demand falls from 882,000 to 567,000 tile-wires. Neither router1 nor router2 converged (runs/2026-12-20-first-pnr). The table gives the placed wirelength of the same netlist in the placement-only runs that led to the script (runs/2026-12-20-floorplan).

.. list-table::
   :header-rows: 1

   * - Placement
     - Placed wirelength (HPWL)
     - Routing
   * - static placer, no constraints
     - 691,000
     - router2 at 57,466 overused wires after three iterations, stopped
   * - multiplier zones only
     - 504,000
     - router2 at 31,625 overused wires after seven iterations, stopped
   * - zones and symbol buffers and weight store fixed
     - 388,000
     - router1 down to 357 unrouted arcs after 979 s, router2 oscillating between 5,200 and 9,900 overused wires
   * - as above, with frame FIFOs and framer buffers fixed
     - 377,000
     - the committed floorplan, see the run records

With the committed floorplan, including the decompressor zone copies, the release 1.0 run met every clock on seeds 1 to 3 (runs/2026-12-21-full-a2dc4b4). The release 2.0 run at 56 PRBs, with the same zones, the strobe flops at their pins and the multiplier constants on global buffers, routed all four seeds in 793 to 994 s of router1 and met every clock on all four (runs/2026-12-21-full-63422db). The release 2.1 run, with the carrier tables and the same floorplan, routed all four seeds in 965 to 1,342 s and met every clock on all four, with less margin (word_clk 127.21 to 132.00 MHz, runs/2026-12-22-full-a643064). The placement pictures are in those records.

Router2 names the broadcast nets of the symbol buffers (the four write requests, read by all 32 banks, and the depth pick, read by 576 mux inputs) among the last congested nets, so every layer now keeps its own copy of both. The placements in the table were made before that change.
