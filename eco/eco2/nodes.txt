# Nets of the release netlist that the edit reuses, found by function in the D cones of the status and
# read registers (scripts/eco_nodes.py). One line each: name, cone roots, function of register outputs.

# STATUS WRITE
# write_execute with frame_address at STATUS (0x02), the strobe of the sticky bits' clear
status_write u_ring_node/sticky[*]_reg bit("u_ring_node/armed") & ~bit("u_ring_node/in_frame") & equal("u_ring_node/position", 3, 4) & bit("u_ring_node/frame_ours") & equal("u_ring_node/frame_opcode", 3, 1) & equal("u_ring_node/frame_address", 8, 2)

# READ LOAD
# address_byte & read_ours, the load enable of read_value
read_load u_ring_node/read_value[*]_reg bit("u_ring_node/armed") & bit("u_ring_node/in_frame") & equal("u_ring_node/position", 3, 1) & bit("u_ring_node/frame_ours") & equal("u_ring_node/frame_opcode", 3, 2)

# READ ADDRESS DECODE
# The read multiplexer is addressed by in_data while it holds byte 1 of the frame
read_status u_ring_node/read_value[*]_reg equal("u_ring_node/in_data", 8, 2)
read_ident u_ring_node/read_value[*]_reg equal("u_ring_node/in_data", 8, 0)
