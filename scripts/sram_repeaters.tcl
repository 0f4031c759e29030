# Chains of buffers, inverters and delay cells above every SRAM input pin of a
# database, one line a pin: instance, pin, logical driver, then the cells from the pin up.
read_db $::env(SRAM_DATABASE)
set block [ord::get_db_block]
set clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set handle [open $::env(SRAM_CHAINS) w]
set pins 0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in $clock_pins} continue
        set chain {}
        set logical "-"
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set source ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set source [$term getInst] }
            }
            if {$source eq ""} {
                if {[llength [$net getBTerms]]} { set logical PIN }
                break
            }
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$source getMaster] getName]]} {
                set logical [$source getName]
                break
            }
            lappend chain [$source getName]
            set net [[$source findITerm A] getNet]
        }
        puts $handle [join [concat [list [$inst getName] $pin $logical] $chain] " "]
        incr pins
    }
}

close $handle
puts "SRAM input pins written: $pins"
