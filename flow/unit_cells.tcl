# ============================================================================
# unit_cells.tcl : synthesis with unit boundaries kept, for cell counts
# ============================================================================

# yosys -c flow/unit_cells.tcl, with LANES, STAT_FILE and the flow's
# environment. The steps are the flow's flat synthesis, except that each
# unit below the top keeps its boundary, so that its cells can be counted.
# Everything inside a unit is flattened and optimized as in the flow.
yosys -import

set libs     $::env(LIB_FILES)
set lib_args [concat {*}[lmap lib $libs {list -liberty $lib}]]
set dont_use [concat {*}[lmap cell $::env(DONT_USE_CELLS) {list -dont_use $cell}]]

# ---------------------------------------------------------------- read
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
foreach file $::env(VERILOG_FILES) {
    read_verilog -defer -sv $file
}
chparam -set LANES $::env(LANES) $::env(DESIGN_NAME)
hierarchy -check -top $::env(DESIGN_NAME)

# ---------------------------------------------------------------- unit boundaries
# Every module instantiated in the top is a unit.
set units {}
foreach line [split [tee -q -s result.string dump $::env(DESIGN_NAME)] "\n"] {
    if {[regexp {^\s*cell (\S+) } $line -> type] && (![string match {$*} $type] || [string match {$paramod*} $type])} {
        if {$type ni $units} {
            lappend units $type
            setattr -mod -set keep_hierarchy 1 $type
        }
    }
}
puts "unit_cells.tcl: [llength $units] units kept"

# ---------------------------------------------------------------- the flow's synthesis
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$extra_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$extra_map
chformal -remove
opt -purge
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero

set constraints [open $::env(STAT_FILE).constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(SCRIPTS_DIR)/abc_area.script {*}$lib_args {*}$dont_use \
    -constr $::env(STAT_FILE).constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
opt_clean -purge

tee -o $::env(STAT_FILE) stat {*}$lib_args
