# clock gates sit inside the modules, so the clock tree comes before them
unit {clock tree (buffers and gates)} clkbuf_* clock_* north_band_clock_* south_band_clock_* *.u_icg

# front end
unit {link register, skid and cull} u_skid.* u_cull.*
unit walker u_walker.*
unit {window registers and win_active} u_issue.g_pair* u_issue.g_column* u_issue.tile_active* u_issue.issue_valid* \
    u_issue.window_issued* u_issue._*

# broadcast and records, built by the placement script
unit {column trunk buffers and channel repeaters} column_trunk_* enable_trunk_*
unit {branch and feed repeaters} broadcast_branch_* broadcast_feed_* walker_feed_*
unit {record repeaters} record_*
unit {band-crossing trunks} crossing_*

# back end
unit {lane registers and credits} u_packer.g_lane* u_packer.lane_valid* u_packer.credit_*
unit {packer and sideband} u_packer.* u_sideband.* u_issue.issue_tag* u_issue.issue_x* u_issue.issue_y*
unit {configuration, APB and resets} u_regs.* u_apb.* u_core_reset_sync.* u_apb_reset_sync.* north_reset_n* \
    south_reset_n* g_tile_row*.tile_reset_n*

# cells of the layout flow
unit {scan links, lockups and enable} scan_split_* scan_lockup_* scan_enable_*
unit {repair buffers} hold* rebuffer* max_length* load_slew* split* port_buffer_*
unit {top logic not otherwise attributed} g_tile_row*.u_tile_*

unit tiles
blocks tiles

# Synthesis numbers the cells of the top module, and the repair's rebuilt logic is numbered too.
traced {top logic not otherwise attributed} _*_ remap*
