# Check database

# Open the final database, or the one a check names in CHECK_DB
proc open_check_database {check} {
    global stage_dir
    set database $stage_dir/6_final.odb
    if {[info exists ::env(CHECK_DB)]} {
        set database $::env(CHECK_DB)
    }
    if {![file exists $database]} {
        puts "FAIL no database $database"
        puts "$check: fail"
        exit 1
    }
    read_db $database
    return $database
}
