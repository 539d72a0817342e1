# MODES
# Each configuration names its modes, since the functional constraints take the clk_core period of
# its grade from CORE_PERIOD_NS.

# MACROS

# The kit's own SRAM views: the flow platform's copies give A_DOUT a maximum load of 6.4e-14 pF,
# which stops repair. The fast views are characterised at -55 C, the kit's nearest to -40 C.

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis, so the flops' scan inputs and the scan outputs exist only in the layout"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each domain's reset is asserted asynchronously and released through its two-stage reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "scan_mode forces both synchronized resets inactive, so the pins reach only the reset_sync stages, whose output is masked"

[[crossing]]
scheme = "reset"
from = ["u_config_sync.core_in_reset_flag_reg", "u_config_sync.ring_in_reset_flag_reg"]
reason = "each in-reset flag is set by its own domain's asynchronous reset and seen by the other domain through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.bank_request_reg", "u_config_sync.bank_ack_reg", "u_config_sync.table_request_toggle_reg", "u_config_sync.table_ack_reg", "u_config_sync.status_request_reg", "u_config_sync.status_seen_reg"]
reason = "request and acknowledge toggles of the bank, table and status handshakes, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.proj_shift[*]_reg", "u_ring_node.resyn_shift[*]_reg", "u_ring_node.g_mode[*].g_tap[*].real_part[*]_reg", "u_ring_node.g_mode[*].g_tap[*].imag_part[*]_reg", "u_ring_node.g_mode[*].gain[*]_reg", "u_ring_node.g_mode[*].offset[*]_reg"]
to = ["u_config_sync.g_bank[*].projection_shift[*]_reg", "u_config_sync.g_bank[*].resynthesis_shift[*]_reg", "u_config_sync.g_bank[*].modes[*]_reg"]
reason = "the ring bank is held while a commit is busy and taken into a core bank on the synchronized bank request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_table_data[*].data[*]_reg", "u_ring_node.table_write_value[*]_reg"]
to = ["u_config_sync.table_data[*]_reg", "u_config_sync.table_address[*]_reg", "u_config_sync.table_macro[*]_reg"]
reason = "the table word is held while a table write is busy and taken on the synchronized table request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_payload[*]_reg"]
to = ["u_config_sync.status_payload_ring[*]_reg"]
reason = "the status word is held until acknowledged and taken on the synchronized status request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.table_result_reg"]
to = ["u_config_sync.table_result_ring_reg"]
reason = "the table outcome is held until the next word and taken on the synchronized table acknowledge"


# PORTS

[[timing.port]]
name = ["scan_out*"]               # not sampled in functional use, so no budget binds them
modes = ["func"]
output_ns = [0.0, 0.0]
