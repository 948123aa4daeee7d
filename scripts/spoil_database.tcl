source flow/settings.tcl

set kind $::env(SPOIL)
set database [setting_from_env DB $build_dir/final.odb]
read_db $database
set block [ord::get_db_block]

switch $kind {
    slvt {
        # Every RVT cell becomes its SLVT twin.
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} continue
            set master [[ord::get_db] findMaster $twin]
            if {$master eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
            $inst swapMaster $master
            incr swapped
        }
        puts "spoil: $swapped RVT cells swapped to SLVT"
    }
    unclone {
        # Every copy of the first cloned register goes, and the register takes its sinks back.
        set original ""
        foreach inst [$block getInsts] {
            if {[regexp {^(.*)_clone1$} [$inst getName] -> name]} {
                set original [$block findInst $name]
                break
            }
        }
        if {$original eq "" || $original eq "NULL"} { error "$database has no cloned register" }
        set target [[$original findITerm QN] getNet]
        set moved 0
        for {set number 1} {[set clone [$block findInst [$original getName]_clone$number]] ne "NULL"} {incr number} {
            set source [[$clone findITerm QN] getNet]
            foreach term [$source getITerms] {
                if {[$term isInputSignal]} {
                    $term disconnect
                    $term connect $target
                    incr moved
                }
            }
            foreach port [$source getBTerms] {
                $port disconnect
                $port connect $target
            }
            # The copy's scan-enable pin hangs on the test control tree, whose nets are dont_touch.
            foreach term [$clone getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0 }
            }
            odb::dbInst_destroy $clone
            odb::dbNet_destroy $source
        }
        puts "spoil: [$original getName] takes back $moved sinks from [expr {$number - 1}] copies"
    }
    default {
        error "unknown SPOIL $kind"
    }
}

write_db $::env(SPOIL_DB)
