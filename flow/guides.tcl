# Route guide order

# Put every net's guides in a fixed order
# The incremental global route writes the guides of the nets it reroutes in
# an order that changes from run to run, and the detailed router's result
# follows that order, so the guides are written again sorted by layer and
# position before the database is saved.
proc sort_guides {} {
    set block [ord::get_db_block]
    set rewritten 0
    foreach net [$block getNets] {
        set guides [$net getGuides]
        if {[llength $guides] < 2} {
            continue
        }
        set records {}
        foreach guide $guides {
            set box [$guide getBox]
            set via [$guide getViaLayer]
            lappend records [list [format "%02d %012d %012d %012d %012d %s %d %d %d" \
                [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [expr {$via eq "NULL" ? "-" : [$via getName]}] [$guide isCongested] [$guide isJumper] \
                [$guide isConnectedToTerm]] [$guide getLayer] $via $box $guide]
        }
        set sorted [lsort -index 0 $records]
        if {[lmap record $sorted {lindex $record 0}] eq [lmap record $records {lindex $record 0}]} {
            continue
        }
        foreach record $records {
            odb::dbGuide_destroy [lindex $record 4]
        }
        foreach record $sorted {
            lassign [lindex $record 0] level x0 y0 x1 y1 via_name congested jumper to_term
            set guide [odb::dbGuide_create $net [lindex $record 1] [lindex $record 2] [lindex $record 3] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $to_term
        }
        incr rewritten
    }
    puts "guides: the guides of $rewritten nets were put in order"
}
