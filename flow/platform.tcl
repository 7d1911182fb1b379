set platform_dir $::env(FLOW_HOME)/platforms/asap7

# the first flavour gives flops, clock buffers, ties, taps and fill
set vt_list {LVT RVT SLVT}
set vt_tags {L R SL}
set primary_tag [lindex $vt_tags 0]

# synthesis maps logic onto these, and SLVT is left to timing repair, which swaps it in path by path
set mapped_vt_list {LVT RVT}

set sram_masters {fakeram_256x128 fakeram_256x64}
set sram_clock_pin clk
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_$primary_tag
set tie_high_master TIEHIx1_ASAP7_75t_$primary_tag
set tie_low_master TIELOx1_ASAP7_75t_$primary_tag
set buffer_master BUFx2_ASAP7_75t_$primary_tag
# longest signal wire that repair_design leaves unbuffered, in um: 400 um from a BUFx16f read
# 993 ps of transition at SS at a tile pin, and the transition grows with the square of the length
set max_wire_length 200
set clock_root_buffer BUFx12_ASAP7_75t_$primary_tag
set clock_buffers [lmap drive {4 8 12} {string cat BUFx${drive}_ASAP7_75t_ $primary_tag}]
set filler_masters [lmap name {FILLERxp5 FILLER} {string cat ${name}_ASAP7_75t_ $primary_tag}]

# never mapped: weak cells, flops without a scan twin, scan flops and clock gates before the swap
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}

proc liberty_files {corner {flavours {}}} {
    global platform_dir vt_list sram_masters
    if {$flavours eq ""} {
        set flavours $vt_list
    }
    set dir $platform_dir/lib/NLDM
    set files {}
    foreach vt $flavours {
        lappend files $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # the SRAMs have a typical view only
    foreach master $sram_masters {
        lappend files $dir/$master.lib
    }
    return $files
}

proc lef_files {} {
    global platform_dir vt_tags sram_masters
    set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach tag $vt_tags {
        lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach master $sram_masters {
        lappend files $platform_dir/lef/$master.lef
    }
    dict for {block dir} [block_views] {
        lappend files [file normalize $dir/$block.lef]
    }
    return $files
}

# cell layouts, then those of hardened blocks below the level
proc gds_files {} {
    global platform_dir vt_tags
    set files {}
    foreach tag $vt_tags {
        lappend files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
    }
    if {[info exists ::block_layouts]} {
        dict for {block file} $::block_layouts {
            lappend files [file normalize $file]
        }
    }
    return $files
}

# hardened blocks below a level, by name and the folder of their views, from the level's settings
proc block_views {} {
    if {[info exists ::block_views]} {
        return $::block_views
    }
    return {}
}

# openroad sessions: lefs ahead of a netlist, liberty ahead of either
proc read_lefs {} {
    foreach file [lef_files] {
        read_lef $file
    }
}

proc read_libraries {{corner SS}} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach file [liberty_files $corner] {
        read_liberty $file
    }
    dict for {block dir} [block_views] {
        read_liberty $dir/${block}_[string tolower $corner].lib
    }
    set_thread_count $::env(FLOW_THREADS)
}

# slow and fast corners in one session, for repair from the clock tree on; the SRAMs' typical view serves both
proc read_corner_libraries {} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach {corner name} {slow SS fast FF} {
        foreach file [liberty_files $name] {
            read_liberty -corner $corner $file
        }
        dict for {block dir} [block_views] {
            read_liberty -corner $corner $dir/${block}_[string tolower $name].lib
        }
    }
    set_thread_count $::env(FLOW_THREADS)
}
