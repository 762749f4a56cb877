# Bad inputs for the placed-design scan checks: a chain too long, a chain cut, a chain ending on a synchroniser
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set damage $::env(SCAN_DAMAGE)

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

# The pin of a chain's port buffer, and the flop behind it
proc chain_end {chain} {
    set buffer [[driver [[$::block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    set input [$buffer findITerm A]
    set source [driver [$input getNet]]
    while {[$source getInst] ne "" && [[$source getInst] findITerm SI] eq "NULL"} {
        set source [driver [[[$source getInst] findITerm A] getNet]]
    }
    list $input [$source getInst]
}

switch $damage {
    unbalanced {
        # The last flop of chain 3 moves to the end of chain 4
        lassign [chain_end 3] input_3 last_3
        lassign [chain_end 4] input_4 last_4
        set before [[$last_3 findITerm SI] getNet]
        $input_3 disconnect
        $input_3 connect $before
        [$last_3 findITerm SI] disconnect
        [$last_3 findITerm SI] connect [[$last_4 findITerm QN] getNet]
        $input_4 disconnect
        $input_4 connect [[$last_3 findITerm QN] getNet]
    }
    cut {
        # The last flop of chain 7 takes its SI from a new net that nothing drives
        lassign [chain_end 7] - last_7
        [$last_7 findITerm SI] disconnect
        [$last_7 findITerm SI] connect [odb::dbNet_create $block scan_cut]
    }
    synchroniser {
        # Chain 15 is cut short after the first synchroniser stage on it
        lassign [chain_end 15] input_15 flop
        while {![regexp {\.meta(\M|_reg)} [$flop getName]]} {
            set flop [[driver [[$flop findITerm SI] getNet]] getInst]
        }
        $input_15 disconnect
        $input_15 connect [[$flop findITerm QN] getNet]
    }
    default {
        error "no damage called $damage"
    }
}
write_db $::env(DAMAGED_DB)
