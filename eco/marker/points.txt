# REGISTERS
# The return match now also compares the generation
register u_core_ctrl.markers_out[0]
register u_core_ctrl.markers_out[1]
register u_core_ctrl.update_flush

# OUTPUTS
# Marker words carry the generation in bits 49:46
output stamp0_data[46]
output stamp0_data[47]
output stamp0_data[48]
output stamp0_data[49]
output stamp1_data[46]
output stamp1_data[47]
output stamp1_data[48]
output stamp1_data[49]
