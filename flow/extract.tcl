# ===========================================================================
# extract.tcl : parasitics of a routed stage by the open extractor
# ===========================================================================

# The layout tool's own extraction read 8% more capacitance and 1.8% less
# resistance than the extraction that sign-off runs, on the same DEF with
# the same rules and cut resistances (8lane-2, 16_finish), which left the
# flow's hold at FF up to 4.7 ps more optimistic than sign-off's. This
# script extracts a routed DEF as sign-off does: the DEF read with the
# kit's LEFs, the kit's resistances of the layers and cuts, and the kit's
# rules, by OpenROAD's extractor. The ECO stage of a build whose settings
# ask for it repairs on this SPEF.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(EXTRACT_DEF)

# The cut resistances of the kit's RC settings, in the units of its
# Liberty files, which one of them sets
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform/setRC.tcl
foreach layer {V1 V4 V6 V8} {
    puts "extract: $layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohm"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets to $::env(EXTRACT_SPEF)"
