rtl/pipit_pkg.sv
rtl/pipit_shift_pkg.sv
rtl/common/pipit_icg.sv
rtl/engine/pipit_rotator.sv
rtl/engine/pipit_lane.sv
rtl/engine/pipit_histogram.sv
rtl/engine/pipit_synd_ram.sv
rtl/engine/pipit_bank_ram.sv
rtl/engine/pipit_decision_ram.sv
rtl/engine/pipit_column_pipeline.sv
rtl/engine/pipit_banks.sv
rtl/engine/pipit_sequencer.sv
rtl/engine/pipit_loader.sv
rtl/engine/pipit_unloader.sv
rtl/engine/pipit_engine.sv
