Top timing models
=================

``make model-timing`` compared the top's Liberty models, written by ``write_timing_model`` from the top of run ``top-fix-fifth`` with the banks of run ``top-cts-second``, against the routed top port by port, and found 1,409 ports at SS and 411 at FF outside the 20 ps allowance.

Causes
------

``write_timing_model`` sets the SDC's derates aside while it writes, so the check arcs of the inputs carried neither the 5% late derate on the data path nor the 5% early derate on the capturing clock inside the block.
The chip's own derates reach only the model's clock to output arcs, never a check margin.
The model's check margins were reproduced to the last digit by the session's own ``find_timing_paths`` without derates, and with the derates they moved by the 44 to 54 ps that the comparison showed.

The writer keeps only the late arrival for clock to output, so the chip's early analysis took the late delay.
In one corner the early and late delays of a path differ by the pin capacitance ranges and slews as well as by the derates, by about 30 ps at SS on ``ret1_data[351]``.

The clock to output tables add the chip's load at the driver of each output.
``ret0_data[186]`` is driven by a ``BUFx24`` through 35.7 fF of resistive wire, and 10 fF at the pin adds 66 ps of wire delay there, which the lumped table misses.
The old models still agreed on output setup, because OpenSTA keeps each net's reduced parasitics from its first delay calculation, the SDC's 10 fF included, and the writer's delays therefore already held the load once.
On the weak ``BUFx2`` at ``reg_ring_out_data[7]`` the table then added it a second time, which gave the 23.7 ps of pessimism there.

Fix
---

``flow/views_top.tcl`` keeps the SDC's derates for a first pass that forms every check arc as the writer does, from the input's worst derated path to each clock, and then writes the model without them.
Each output's clock to output delay and slew are then measured at the pin with 0, 5, 10, 20, 40, 80 and 160 fF of load, early and late, with the parasitics read again for each load.
The late model takes the late tables and the early model the early ones, with the same check arcs in both, and the chip reads them as ``-max`` and ``-min`` libraries of one corner.
``scripts/model_timing.tcl`` reads the pair in that way.

Results
-------

Worst difference of the model's slack from the routed slack, in ps (positive where the model is optimistic):

==============  ==========  =====  ==========  ==========  ==========  ==========
Ports           Direction   Check  SS before   SS after    FF before   FF after
==============  ==========  =====  ==========  ==========  ==========  ==========
``req*``        input       setup  +44.2       -5.5        +26.4       -2.7
``req*``        input       hold   +49.1       +7.0        +28.8       +3.2
``req*``        output      setup  +1.4        +5.1        -0.1        +2.1
``req*``        output      hold   +24.9       -3.4        +13.4       -1.4
``ret*``        output      setup  +2.4        +5.1        +0.4        +2.1
``ret*``        output      hold   +27.7       -3.4        +15.4       -1.4
``prim_*``      input       setup  +37.3       -14.1       +24.0       -7.2
``prim_*``      input       hold   +53.8       +15.6       +31.4       +7.4
``prim_*``      output      setup  +2.4        +5.1        +0.4        +2.1
``prim_*``      output      hold   +24.1       -3.4        +13.5       -1.4
``reg_ring*``   input       setup  +42.7       -7.1        +25.0       -3.1
``reg_ring*``   input       hold   +33.7       +8.6        +18.6       +3.7
``reg_ring*``   output      setup  -23.7       +5.8        -11.0       +2.2
``reg_ring*``   output      hold   +30.3       -3.9        +16.4       -1.5
ports over      all         all    1,409       0           411         0
==============  ==========  =====  ==========  ==========  ==========  ==========

Each model session now takes about 150 s instead of 40 s, most of it in the seven readings of the parasitics, and ``make -j2 views`` from empty took 439 s.
Two runs wrote identical models.

What remains
------------

The largest difference left is on ``prim_req_ready``, whose 6.9 fF input net gives its driving cell 16.3 ps at SS.
The check margins count that delay, as the writer's own margins do, and the chip adds its driving cell again.
The other inputs drive about 1 fF, so the same effect is near 1 ps there.
Every output and most inputs also differ by 3 to 7 ps at SS in one direction, which fits the models' clock tree being timed from an ideal edge at the clock pin, but that was not traced path by path.
The reset pins' setup arcs are derated like the others, and ``make model-timing`` does not compare them.
The TT models were written but not compared, because ``make model-timing`` compares SS and FF only.
