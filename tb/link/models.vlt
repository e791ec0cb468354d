`verilator_config
// String parameters of the primitive models compare at different widths
lint_off -rule WIDTHEXPAND -file "*/sim/ecp5/*.v"
