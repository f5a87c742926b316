# The corner table that the Makefile exports as CORNER_TABLE: NAME:ROLE:LIBERTY for each corner of the temperature
# range. Every Tcl script of the flow and the checks reads its corners through these procedures.
namespace eval corner_table {
    variable corners {}
    if {![info exists ::env(CORNER_TABLE)] || [string trim $::env(CORNER_TABLE)] eq ""} {
        error "CORNER_TABLE is not set: run the script from the Makefile"
    }
    foreach entry $::env(CORNER_TABLE) {
        set fields [split $entry :]
        if {[llength $fields] != 3} {
            error "CORNER_TABLE entry '$entry' is not NAME:ROLE:LIBERTY"
        }
        lassign $fields name role liberty
        if {$role ni {slow typical fast}} {
            error "corner $name has the role '$role', not slow, typical or fast"
        }
        if {![file readable $liberty]} {
            error "corner $name: no library $liberty"
        }
        dict set corners $name [dict create role $role liberty $liberty]
    }
}

# Every corner, or those of one role, in the table's order.
proc corner_names {{role ""}} {
    set names {}
    dict for {name fields} $corner_table::corners {
        if {$role eq "" || [dict get $fields role] eq $role} {
            lappend names $name
        }
    }
    return $names
}

proc corner_field {corner field} {
    if {![dict exists $corner_table::corners $corner]} {
        error "no corner $corner in the corner table ([corner_names])"
    }
    return [dict get $corner_table::corners $corner $field]
}

proc corner_role {corner} {
    return [corner_field $corner role]
}

proc corner_liberty {corner} {
    return [corner_field $corner liberty]
}

# Extraction rules of a corner's role: maximum RC for slow, minimum for fast, nominal for typical.
proc corner_rc {corner} {
    return [dict get {slow max fast min typical nom} [corner_role $corner]]
}

# A stage's extraction files are named by role, since the corners of one role share their RC.
proc corner_spef {directory design corner} {
    return [file join $directory ${design}_[corner_role $corner].spef]
}

# Short label of a corner for reports: ss -40 C for ss_n40C_1v60.
proc corner_label {corner} {
    if {![regexp {^([a-z]+)_(n?)(\d+)C_(\d)v(\d+)$} $corner -> process minus degrees volts hundredths]} {
        return $corner
    }
    return [format "%s %s%d C" $process [expr {$minus eq "n" ? "-" : ""}] [scan $degrees %d]]
}
