`verilator_config
// Ports that the strip capture reads only in part
lint_off -rule UNUSEDSIGNAL -file "*favg_strip_capture.sv" -match "*pix_data*"
lint_off -rule UNUSEDSIGNAL -file "*favg_strip_capture.sv" -match "*frame_complete*"
lint_off -rule UNUSEDSIGNAL -file "*favg_strip_capture.sv" -match "*shift_x*"
lint_off -rule UNUSEDSIGNAL -file "*favg_strip_capture.sv" -match "*shift_y*"
// The assertions read the reset synchronously
lint_off -rule SYNCASYNCNET -file "*favg_strip_capture.sv"
