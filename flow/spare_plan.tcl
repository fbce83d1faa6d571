# Spare cell plan

# The specification's spare cell plan: groups for each unit's
# registers outside the fences and for each fence, at one group for every
# 300 registers weighted by the chance of a fix (1 for control, 0.5 for the
# queue and the action store, 0.25 for the descriptor store), at least one;
# then more until every register lies within the reach of a group and the
# block has at least the least count of groups set below
set spare_unit_groups {
    u_scoreboard   22
    u_ctx_manager   4
    u_slot_table    2
    u_prog_loader   1
    u_ahb_slave     1
    u_action_queue  4
    u_action_store  1
    u_desc_store    2
}
set spare_fence_groups {
    action_channel_0 1
    action_channel_1 1
    action_strip     1
}
set spare_fence_unit u_action_store
set spare_reach 35.0
# Keep as many groups as release 1.1 placed, since a new placement can need
# fewer for the reach and the metal-only fixes then have fewer to choose from
set spare_min_groups 49
set spare_row_width 3.0
# Units with no more registers than this take no group of their own (the reset synchronizer)
set spare_small_unit 8
