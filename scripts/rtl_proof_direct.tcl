# Direct proof of the release 2.0 RTL against release 1.5's

yosys -import

set top $::env(DIRECT_TOP)
set folder $::env(DIRECT_DIR)
set black_boxes $::env(DIRECT_BLACKBOX)
source $::env(DIRECT_KIT)
file mkdir $folder
puts "rtl-proof: direct proof of $top, release 1.5's twice-patched RTL as gold, release 2.0's as gate"

# Keep the cells and SRAMs as black boxes, known by their Liberty pins
set libraries [concat $kit(slow_libs) $kit(slow_macro_libs)]

# Keep unpacked arrays as registers, because equiv_make takes no memories
set slang_options [list --top $top --ignore-assertions --no-implicit-memories --threads $::env(DIRECT_THREADS)]
foreach define $::env(DIRECT_DEFINES) {
    lappend slang_options -D $define
}
foreach module $black_boxes {
    lappend slang_options --blackboxed-module $module
}

# Read one side flat, with a public name on every register
proc read_side {side files} {
    global top libraries slang_options
    puts "rtl-proof: reading the $side side, [llength $files] files"
    if {[llength $files] == 0} {
        puts "rtl-proof: direct ERROR, the $side side lists no sources"
        exit 1
    }
    design -reset
    foreach library $libraries {
        read_liberty -lib $library
    }
    read_slang {*}$slang_options {*}$files
    hierarchy -check -top $top

    # Name each register after the wire that it drives
    set registers [list $top/t:\$*ff* $top/t:\$*dlatch* %u]
    yosys rename -wire -suffix _register {*}$registers
    select -assert-none {*}$registers $top/n:\$* %i

    # Model the asynchronous resets as logic, which the SAT models need
    async2sync
    opt_clean
    yosys rename $top $side
    design -stash $side
}

read_side gold $::env(DIRECT_REFERENCE)
read_side gate $::env(DIRECT_FILES)

# Pair wires, registers and black boxes by name. A paired register or black
# box keeps one output for both sides and compares each input, clocks
# included. Paired registers thus start equal, and no reset is needed.
puts "rtl-proof: pairing wires, registers and black boxes by name"
design -load gold
design -copy-from gate gate
equiv_make gold gate equiv
hierarchy -top equiv

# Stop where a register or black box has no partner
set paired [list equiv/t:\$*ff* equiv/t:\$*dlatch* %u equiv/t:RM_IHPSG13_* %u equiv/t:sg13g2_* %u]
foreach module $black_boxes {
    lappend paired equiv/t:$module %u
}
tee -q -o $folder/unpaired.txt select -list {*}$paired equiv/c:*_gold equiv/c:*_gate %u %i
set file [open $folder/unpaired.txt]
set unpaired [lsearch -all -inline -not [split [string trim [read $file]] \n] {}]
close $file
if {[llength $unpaired] > 0} {
    puts "rtl-proof: direct ERROR, [llength $unpaired] registers or black boxes have no partner of the same name and type:"
    puts [join [lrange $unpaired 0 19] \n]
    exit 1
}

# Prove each equivalence. The SAT models read an x as 0 on both sides.
puts "rtl-proof: proving"
equiv_simple

# Leave the black boxes out of the induction, so that their outputs are free
logger -nowarn {No SAT model available for cell}
equiv_induct -ignore-unknown-cells

# Count what is left unproven
tee -q -o $folder/status.txt equiv_status
set file [open $folder/status.txt]
set status [read $file]
close $file
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
    puts "rtl-proof: direct ERROR, no count of proven equivalences in $folder/status.txt"
    exit 1
}
if {$unproven > 0} {
    puts "rtl-proof: direct difference, $unproven of [expr {$proven + $unproven}] equivalences unproven"
    puts [join [lrange [regexp -all -inline -line {^\s*Unproven \$equiv .*$} $status] 0 19] \n]
}
equiv_status -assert
puts "rtl-proof: direct PASS, $proven of $proven equivalences proved"
