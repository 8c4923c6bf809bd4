# registers whose next state the change alters, besides the new ones
changed u_tile_in\.g_record\[[01]\]\.record_q\[15\]
changed u_tile_in\.cur_format_q\[0\]
changed u_tile_in\.beat_q\[10\]
changed u_apb_regs\.rdata_q\[1\]

# each new register joins the clock gate leaf and the scan chain of its sibling
sibling u_apb_regs\.target_gamma_q\[(\d)\] u_apb_regs.target_enable_q[\1]
sibling u_cfg_core\.captured_gamma_q\[(\d)\] u_cfg_core.captured_enable_q[\1]
sibling u_cfg_core\.active_gamma_q\[(\d)\] u_cfg_core.active_enable_q[\1]
