# Both FIFOs clock their registers through gates, so the clock is modelled and a solver step
# is half a cycle
[options]
mode prove
depth 12
multiclock on

[engines]
smtbmc yices

[script]
read_slang icg_model.sv dpd_clock_gate_release13.sv dpd_out_fifo_release13.sv dpd_clock_gate.sv dpd_out_fifo.sv out_fifo_miter.sv --top out_fifo_miter
prep -top out_fifo_miter

[files]
icg_model.sv ${OUTSTAGE_TESTS}/icg_model.sv
dpd_clock_gate_release13.sv ${OUTSTAGE_TESTS}/dpd_clock_gate_release13.sv
dpd_out_fifo_release13.sv ${OUTSTAGE_TESTS}/dpd_out_fifo_release13.sv
out_fifo_miter.sv ${OUTSTAGE_TESTS}/out_fifo_miter.sv
dpd_clock_gate.sv ${OUTSTAGE_RTL}/dpd_clock_gate.sv
dpd_out_fifo.sv ${OUTSTAGE_FIFO}
