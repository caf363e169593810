tb/otm_model.sv
tb/otm_tb.sv
