Third ECO of the third routed top: port buffers and scan-enable splits
======================================================================

The ECO database of run ``top-eco-second`` (``11_eco.odb``, from the third routed top with the flow of commit ``34eae9d``) was taken through the fix stage of commit ``3b03ba8`` at 8 threads, against the same finished views of run ``bank-route-third``, with ``make top-gds TOP_THREADS=8``, then ``make top-final-report`` and ``make top-images``.
Nothing before the fix stage was run again.
A first form of the stage (commit ``d604178``) was run and signed off in part before it; it is described at the end, since its layout had 39 unrouted nets.

=========================  ============  =============================================================
Stage                      Wall time     Result
=========================  ============  =============================================================
fix                        53 min        +20.0 ps setup, +4.9 ps hold at FF, no routing violations
filler and GDS             2 min
final report               8 min         no slew or capacitance violation in either mode
=========================  ============  =============================================================

The fix stage ran beside ``make signoff`` in a clean clone (4 threads, lowest priority) and, for its first 30 minutes, a dry run of the CI sequence in another clone.

.. image:: images/top-routed-eco-third.png
   :width: 480

The picture was drawn by ``make top-images`` from the top's GDS after the fix stage.

Fix stage
---------

Two changes against run ``top-eco-second``, each from its sign-off run's electrical check:

- Port buffers. A BUFx4f goes beside each signal port whose net reaches a cell or bank pin other than a buffer's: 87 ports on the ECO's database (the register ring's ports, the scan enable, the register reset, scan outputs, and 36 scan inputs that went straight to a bank).
  An input's port keeps its net, which then feeds the buffer alone; an output's driver keeps its net under a new name, and the buffer drives a new net under the port's name, so that the written netlist names each port's net after the port (the probe of run ``top-eco-second`` had left the old net under the port's name, and its netlist looped through each output port).
  A test on the earlier fix database wrote a netlist with each output buffer's ``Y`` on the port's own net and its ``A`` on the renamed one.
  The setup repair removes no buffer (``-skip_buffer_removal``), so the port buffers stay.
- Scan-enable splits. The scan enable's buffer chain reaches the return network's hold registers over long branches on the resistive lower layers, where the slew comes from the wire (at FF, 318 ps at a clock gate's ``SE`` behind a driver with a 9 ps slew).
  On the ECO database the stage's slew repair, run alone as a probe, left 18 pins over 320 ps by its own count, 16 of them scan enables (such as ``lane[0]...east_hold_line[366]/SE``, 262 ps at SS and 327 ps at FF), so the stage now gives every scan-enable pin over 270 ps at either corner, with the others of its net over that figure, a BUFx8 of its own halfway between the net's driver and their centroid: 7 nets, 85 pins.
  A first form of the change (commit ``ff52eef``), a second slew repair from every net's global-route parasitics after the incremental route, stopped at once with RSZ-0074: the guides loaded from the database do not give the global router a connected route on every net.

The incremental global route starts before any of these are added, so that their nets get guides (see the first form below).

The repair then buffered 250 nets for slew (286 pins), resized 42 cells, resized 30 for setup (20 to another Vt) and inserted 243 hold buffers (all in functional mode); 673 cells were legalized (largest move 19.0 um) and 1,337 nets routed again, none with detoured guides.
Every signal net had guides after the global route and a wire after detailed routing (the stage's own check).
The detailed route ended with no violations after eight passes.

.. code-block:: text

   mode func, parasitics extracted from the routed database
   setup slow: worst slack 20.0 ps, total negative slack 0.0 ps
   hold slow: worst slack 23.8 ps, total negative slack 0.0 ps
   hold fast: worst slack 4.9 ps, total negative slack 0.0 ps
   mode shift, parasitics extracted from the routed database
   setup slow: worst slack 848.7 ps, total negative slack 0.0 ps
   hold slow: worst slack 48.8 ps, total negative slack 0.0 ps
   hold fast: worst slack 17.6 ps, total negative slack 0.0 ps
   slow core_clk: 4328 top registers, insertion min 477.3 mean 511.1 max 534.7 ps
   slow core_clk: bank registers 482.0 to 510.6 ps, spread 28.7 ps
   standard cell area 4574.6 um2 in 29214 cells, 1709232 filler cells
   SLVT cells 1033 of 29214, 3.5%
   detailed route violations 0 after the last timing repair
   padding_violations 0
   clock_trunk_segments_off_layer 671
   reserved_track_offenders 0
   slvt_failures 0
   channel_failures 0

The worst setup path runs from ``u_request_0.head_valid`` into bank 4 (+20.0 ps); the worst hold path at FF, between two port registers of the return network (``lane[1]...port_line[398]`` to ``lane[0]...port_line[333]``, +4.9 ps).
``make top-final-report`` printed these figures and failed on its clock-layer check (671 trunk segments off M6 and M7, pending); its electrical reports list no pin over the slew or capacitance limit in either mode.

Flat timing
-----------

``make flat-timing FLAT_TOP_SIGNOFF=build/signoff/pcache.electrical`` (4 threads) linked the top's final netlist with the bank's (eight copies), the top's parasitics from a ``signoff run --only electrical`` on this layout (the same extraction that the full run makes) and the bank's from run ``bank-route-third``'s sign-off, in both modes at SS and FF:

.. code-block:: text

   flat timing, func at SS
   flat_setup_wns_ps 4.37
   flat_hold_wns_ps 15.88
   core_clk_insertion_max_ps 538.5
   core_clk_skew_ps 76.3
   flat timing, func at FF
   fail: hold slack -1.5 ps from g_bank[3].u_bank/u_ring_node.counter_copy[95]/QN to g_bank[3].u_bank/u_ring_node.scratch[26]/SI
   flat_setup_wns_ps 120.71
   flat_hold_wns_ps -1.53
   core_clk_insertion_max_ps 352.4
   core_clk_skew_ps 65.8
   flat timing, shift at SS
   flat_setup_wns_ps 848.7
   flat_hold_wns_ps 15.88
   flat timing, shift at FF
   fail: hold slack -1.5 ps from g_bank[3].u_bank/u_ring_node.counter_copy[95]/QN to g_bank[3].u_bank/u_ring_node.scratch[26]/SI
   flat_setup_wns_ps 925.38
   flat_hold_wns_ps -1.53
   flat timing failed in func/FF shift/FF

``core_clk`` reaches its 51,144 sinks between 462.3 and 538.5 ps at SS (bank 2's SRAM clock pins latest), so insertion (at most 595 ps) and skew (at most 100 ps) are met, and setup holds flat by 4.4 ps.
Hold misses by 1.5 ps at FF on the same scan path inside bank 3 as on run ``top-eco-second``; the top's changes do not reach it, and the bank's margin stays the cause (pending).

Sign-off
--------

``signoff run signoff/pcache.toml -j 10 --record``, on the fix stage's database and GDS, with the pending list of commit ``ccb2b70`` (no row for the top's electrical check or record), beside the electrical-only run and the flat timing above; 88 minutes:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, coverage, rtl, bench, gatesim, placement, crossings,
         mutants, lvs, power, grid, drc, macros, parasitics, electrical, slack, corners, ir,
         clocks, constrained, exceptions, sdc, routing, levels, goals
   N/A   frozen, antenna, rebuilt, faults, record (15 figures written to runs/signoff.csv)
   slack setup/func/SS  0.020015 ns  u_request_0.head_valid/QN to g_bank[4].u_bank/req_prim[13]
   slack hold/func/FF   0.00488 ns   lane[1]...port_line[398]/QN to lane[0]...port_line[333]/SI
   electrical           slew 0 pins over (worst 291.4 ps at SS), capacitance 0 over, 0 ports without a buffer
   ir drop/VDD          0.64843 % (at most 1.2), 4.54 mV inside bank 1
   ir drop/VSS          0.62186 % (at most 1.2), 4.35 mV inside bank 5
   power total          349.6 mW on the workload test at TT (each bank at its own run's 41.49 mW)
   routing              0 of 33576 signal nets open, 0 shorts, 0 violations
   drc                  the deck on 332 of the die's 1,656 windows
   SIGNOFF PASS pcache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off command times the two levels through the bank's Liberty views, and does not judge the project's own checks: flat hold (-1.5 ps inside bank 3) and the clock trunks' layers stay open on their pending rows.

First form of the stage
-----------------------

The stage of commit ``d604178`` buffered 51 ports (those whose net reached a standard cell) and split the same 7 scan-enable nets, but added both before the incremental global route began.
Its flow report read +18.7 ps setup, +4.2 ps hold at FF and no slew violation, and a ``signoff run --only electrical`` on it passed every slew and capacitance item (worst 287.8 ps at SS) and failed ``port_buffers``: 36 scan inputs went from their ports straight to a bank's ``scan_in`` pin.
``make flat-timing`` on it (with that run's parasitics) then stopped on 39 drivers without parasitics: 35 port buffers and 4 scan-enable split buffers, whose nets had neither guides nor wires in the database, since the incremental global route knew nothing of nets made before it started.
Those nets had no wires, so the slew figures of that layout do not count.
Two full sign-off runs on that layout were stopped, after 38 and 20 minutes: the first to add the ``port_buffers`` item to the pending list, the second once the unrouted nets were found; their figures stand nowhere else.
The stage now starts the incremental route first, buffers ports that meet a bank's pin as well (87 ports), and stops on any signal net without guides after the global route or without a wire after detailed routing; run on that layout, the check lists the same 39 nets.
