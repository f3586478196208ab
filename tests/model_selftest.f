model/pnc_model_pkg.sv
tb/pnc_stimulus_pkg.sv
tests/model_selftest.sv
