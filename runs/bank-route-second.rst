Second routed bank
==================

The bank was rebuilt from synthesis at 85 x 137.16 um and 8 threads after three changes that the first full sign-off runs called for: the return queue's data select from its registered valid bits (commit ``cc57c9c``), the scan enable's own 5,000 ps bound at the ``reg_clk`` flops in shift mode (``4fd28e4``), and the routing split into global routing with repair, three sessions of clock trunks alone, and detailed routing of every other net (``d7b2d52``).
The single routing script of the first run stopped here when the global route's guides, written to a file and read back around the trunk routing, no longer covered some pins (DRT-0218), so the trunk sessions keep every other net's guides in memory instead.

=========================  ============  ===========
Stage                      Wall time     Threads
=========================  ============  ===========
synthesis to clock tree    6 min         8
global route and repair    3 min         8
clock trunks, 3 sessions   91 min        8
detailed route             90 min        8
=========================  ============  ===========

.. image:: images/bank-routed-second.png
   :width: 300

.. code-block:: text

   mode func, parasitics extracted from the routed database
   setup slow: worst slack 15.0 ps, total negative slack 0.0 ps
   hold slow: worst slack 16.3 ps, total negative slack 0.0 ps
   hold fast: worst slack 2.3 ps, total negative slack 0.0 ps
   mode shift, parasitics extracted from the routed database
   setup slow: worst slack 866.5 ps, total negative slack 0.0 ps
   hold fast: worst slack 2.3 ps, total negative slack 0.0 ps
   slow core_clk: 5852 sinks, insertion min 186.3 mean 213.4 max 236.8 ps, spread 50.4 ps
   standard cell area 4363.4 um2 in 26835 cells, 96898 filler cells
   utilization 59.0% (cells over core less SRAM, taps and filler excluded)
   SLVT cells 1941 of 26835, 7.2%
   detailed route violations 0
   padding_violations 0
   clock_trunk_segments_off_layer 86
   reserved_track_offenders 0

The functional setup miss of the first run is gone: the worst path now runs from ``req_prim[7]`` into the tag comparison.
Placement gave 52.7% utilization (3,897.0 um² of cells), and global routing with repair gave +19.8 ps before the trunks were routed.

The trunk sessions left 47 of 238 trunk nets with segments off M5 and M6 after the third session (68 segments), and the final count after detailed routing is 86 segments on 41 nets (71 on M4, 13 on M3, 2 on M2), against 127 in the first run.
Each session opens M2 to M4 only around the pins of the nets that it routes and around the lower-layer shapes of the nets that it keeps, and the router still finds its way through a neighbour's opening or joins two pins of the same net on M4.
The sessions took 24 to 34 minutes each, mostly for pin access with over 5,000 obstructions on each of three layers, so the approach costs more than it gains and stays open.

Sign-off
--------

``signoff run signoff/pcache_bank.toml --record`` ran every check on this database and GDS (8 cores, 15 minutes), with the RTL, bench and constraints of commit ``93fe33f`` and the pending list without its two bank rows.

.. code-block:: text

   SIGNOFF PASS pcache_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  ==========================================================
Figure                          Value
==============================  ==========================================================
setup slack, func SS            +16.3 ps (TT +90.3, FF +121.4; shift SS +866.5)
hold slack, func and shift FF   +2.3 ps (SS +16.3)
clock latency, skew at SS       213.4 ps, 50.4 ps; port registers within 27 ps of the mean
IR drop                         0.403% (2.8 mV), limit 0.8%
power at the workload           41.5 mW, of which 35.0 mW in the six SRAMs
DRC, LVS                        no markers on 36 of 126 windows outside the stock rules
mutants, coverage               27 of 30 and 20 of 20; 100% of lines and branches
crossings                       135, each listed
==============================  ==========================================================

The run wrote ``runs/signoff.csv``, against which later runs are compared.
Not judged by the command and still open: 86 clock-trunk segments off M5 and M6 (pending), and the SRAM paths, which rest on a typical-only view.
