set database [ord::get_db]
set shift_enable [[[block] findBTerm scan_en] getNet]

# chain ports that the netlist lacks are added here, so that the floorplan
# places their pins with the others
for {set chain 0} {$chain < 8} {incr chain} {
    foreach {name direction} [list "scan_in\[$chain\]" INPUT "scan_out\[$chain\]" OUTPUT] {
        if {[[block] findBTerm $name] eq "NULL"} {
            set net [odb::dbNet_create [block] $name]
            set port [odb::dbBTerm_create $net $name]
            $port setIoType $direction
        }
    }
}
# scan twins
# every flop becomes its mux-d twin with its shift enable on scan_en; the
# twin has two more pins, so it is a new instance under the old name
set swapped 0
foreach inst [[block] getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [block] [$database findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $shift_enable
    incr swapped
}

set plain {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain] > 0} {
    error "registers without a scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped for their scan twins"
