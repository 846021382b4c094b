# Synchronizer split from its second stage

# Move the flop after the request synchronizer's second stage in between
# its two stages, so the first stage's scan output loads another flop. The
# floorplan check must then fail on synchronizer_stitching.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc scan_successor {inst} {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    error "split_synchronizer: [$inst getName] has no successor on its chain"
}

# Find the stages and the two flops behind them
set first [$block findInst {u_cfg_bridge/u_request_sync/first_stage$_DFF_P_}]
set second [scan_successor $first]
set third [scan_successor $second]
set fourth [scan_successor $third]
puts "split_synchronizer: [$first getName] -> [$third getName] -> [$second getName] -> [$fourth getName]"

# Restitch the four flops in the new order
set first_net [[$first findITerm QN] getNet]
set second_net [[$second findITerm QN] getNet]
set third_net [[$third findITerm QN] getNet]
[$third findITerm SI] disconnect
[$third findITerm SI] connect $first_net
[$second findITerm SI] disconnect
[$second findITerm SI] connect $third_net
[$fourth findITerm SI] disconnect
[$fourth findITerm SI] connect $second_net
write_db $::env(BAD_DB)
