# Pending list of the own checks

# Read one check's rows of the pending list: a key that matches the pattern,
# then its reason. A row that names the check in any other form stops it,
# since such a key could be taken for one of the sign-off command's own.
proc read_pending {check pattern} {
    set file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "tb/pending"}]
    if {![file exists $file]} {
        puts "$check: FAIL no pending list $file"
        exit 1
    }
    set rows {}
    set source [open $file]
    while {[gets $source line] >= 0} {
        if {[regexp "^($pattern)\\s+(\\S.*)\$" $line -> key reason]} {
            dict set rows $key $reason
        } elseif {[regexp "^\\s*$check" $line]} {
            puts "$check: FAIL unparsed pending row: $line"
            exit 1
        }
    }
    close $source
    return $rows
}
