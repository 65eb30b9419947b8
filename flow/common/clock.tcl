# Clock tree helpers

# Give a routing rule to every trunk net of the clock trees: a net driven by
# a tree cell or a clock port whose loads are all tree cells. Nets that reach
# a register, a clock gate or a macro keep the default rule for pin access.
proc assign_trunk_rule {rule cells} {
    set block [ord::get_db_block]
    set masters [lmap cell $cells {[ord::get_db] findMaster $cell}]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads 0
        set trunk 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[[$iterm getInst] getMaster] ni $masters} {
                set trunk 0
                break
            }
        }
        if {$trunk && $loads} {
            assign_ndr -ndr $rule -net [$net getName]
            incr count
        }
    }
    puts "clock: $count trunk nets take the rule $rule"
}
