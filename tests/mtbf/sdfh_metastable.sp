SDFHx1 metastability at SS

* Kit models and the cell, rewritten for the OSDI model at run time
.include $models
.include $cell_netlist
.temp $temperature
.options reltol=$reltol abstol=1e-13 vntol=1e-7 method=gear

* Supply, scan off
Vdd vdd 0 $supply
Vse se 0 0
Vsi si 0 0

* Clock: a first edge loads the old value, the second samples the new one and stays high
Vclk clk 0 PWL(0 0 ${first_rise_start}p 0 ${first_rise_end}p $supply ${fall_start}p $supply ${fall_end}p 0
+ ${rise_start}p 0 ${rise_end}p $supply)

* Data: one edge from the old to the new value, its midpoint $offset s ahead of the clock's
Vd d 0 PWL(0 $data_old ${data_start} $data_old ${data_end} $data_new)

* Flop under test, loaded by the D pin of a second one
Xflop clk d se si qn vdd 0 $cell
Xload clk qn se si load vdd 0 $cell

.tran 1p ${stop}p
.meas tran low_exit WHEN v(qn)=$low_level CROSS=LAST
.meas tran high_exit WHEN v(qn)=$high_level CROSS=LAST
.meas tran mid_cross WHEN v(qn)=$mid_level CROSS=LAST
.meas tran final FIND v(qn) AT=${stop}p
.end
