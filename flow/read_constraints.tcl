# a warning while the constraints are read (a name that matches nothing, an empty -from) stops the stage
foreach sdc $sdc_files {
    tee -variable messages "read_sdc $sdc"
    if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages warning]} {
        error "constraints: $sdc: $warning"
    }
}
