First routed top
================

The top was taken from its clock tree (run ``top-cts-first``) through global routing with repair, detailed routing, filler and GDS, at 4 threads, against the bank views and GDS of run ``bank-route-first``.
The stage scripts are those of commit ``dce23cf``: global routing with its layer adjustments as a list, the detailed router held to the signal layers by ``set_routing_layers``, filler in both threshold-voltage flavours, and the bank's abstract with only its supply pins left open.
Global routing took 32 minutes (20 extra iterations to remove overflow, none left) and detailed routing 50 minutes, with no violations.

.. image:: images/top-routed-first.png
   :width: 480

.. code-block:: text

   mode func, parasitics extracted from the routed database
   setup slow: worst slack -176.3 ps, total negative slack -1729.6 ps
   hold slow: worst slack -13.9 ps
   hold fast: worst slack -18.3 ps
   slow core_clk: 4328 top registers, insertion min 497.9 mean 542.6 max 567.0 ps
   slow core_clk: bank registers 538.5 to 548.7 ps, spread 10.2 ps
   die 460.03 x 352.62 um, core area 161966.0 um2, bank area 93268.8 um2
   standard cell area 4199.6 um2 in 25587 cells, 1763736 filler cells
   SLVT cells 259 of 25587, 1.0%
   detailed route violations 0
   padding_violations 0
   clock_trunk_segments_off_layer 711
   reserved_track_offenders 0

Full sign-off run
-----------------

``signoff run signoff/pcache.toml`` ran every check on this layout (3 cores, 131 minutes, of which DRC on 339 of 1,692 windows took 26).

.. code-block:: text

   SIGNOFF FAIL pcache (not signed off): 22 passed; failed: crossings, power, ir, parasitics, slack,
     electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

=============================  ================================================================  ========
Check                          Figure                                                            Verdict
=============================  ================================================================  ========
drc, lvs, routing              no markers outside the stock rules; every pin traced              PASS
bench, coverage, mutants       16 of 16; 100% lines and branches; 27 of 30 and 19 of 20          PASS
equiv, rtl, gatesim            netlists equal to each other and to the RTL; 24 runs pass         PASS
clocks, sdc, constrained       registers at ports within 30 ps of the mean                       PASS
crossings                      raw resets and the ring node's crossings not listed               FAIL
parasitics                     40 nets without parasitics (``reg_ring_out_*``)                   FAIL
power, ir                      not run: the parasitics do not fit the layout                     ERROR
setup, func, SS                -176.3 ps, bank 4 ``fill_req_id`` to the miss arbiter             FAIL
output setup, func, SS         -104.1 ps, bank 3 ``scan_out[2]`` to ``scan_out[29]``             FAIL
hold, SS to FF                 -19.2 ps, miss arbiter grant to a scan input                      FAIL
electrical                     513 slew pins at SS (worst 622 ps), 5 capacitance pins            FAIL
levels                         the bank's own run failed                                         FAIL
=============================  ================================================================  ========

The setup misses come from the miss arbiter.
The placer pulled its output registers to the primitive-ring pins at the north end of the port column, so the paths from the banks' ``fill_req_id`` crossed the whole block in one cycle, and the repair buffers that global routing placed over bank 3 were legalized up to 97 um away (``wire15124`` alone adds 305 ps).
Most of the slew failures lie on those displaced buffers.
The bank budgets assume the arbiter at the east end of the spine, so the next run moves its cells there after global placement.

The scan outputs carry no data in functional mode but were held to the 450 ps budget of the core ports.
The functional constraints now give them no outside budget, as the shift constraints time them at 100 MHz.

The 40 nets without parasitics are driven by top registers that share their names with the output ports they drive (``reg_ring_out_hop``, ``_addr``, ``_data``).
The SPEF reader takes their nodes for register pins and drops them, which also stopped the power and IR checks.
The edge registers of the ring now have names of their own.

The clock-trunk report counts 711 segments outside M6 and M7, most of them on nets that the tree builder made below the taps of the return network's gated branches.
The global router does not keep those nets on the clock layers, and the detailed router follows the guides.

Flat timing across the hierarchy (``make flat-timing`` on this layout with the bank of ``bank-route-first``) gave core_clk skew 77.7 ps and insertion 575.6 ps at SS over all 51,144 register and SRAM clock pins, with the arrival taken midway between early and late as in the sign-off command's port budgets; on the late arrival alone the worst is 613.2 ps.
Its setup and hold figures agree with the sign-off run's (-156.8 ps and -13.9 ps at SS).
