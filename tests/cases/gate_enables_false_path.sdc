# ----------------------------------------------------------------------
# gate_enables_false_path.sdc  Functional mode with gate enables cut
# ----------------------------------------------------------------------
# level: tool_port
# expect: enable/

source constraints/tool_port.func.sdc
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
