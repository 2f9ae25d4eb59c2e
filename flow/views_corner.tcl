# Liberty of one corner

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [string toupper $::env(VIEWS_CORNER)]

# Read the cells of each flavour
# Take the releases that the platform configuration lists, because SIMPLE RVT FF also comes in a later one.
foreach flavour $::env(VIEWS_VT) {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      puts "views: FAIL [llength $found] libraries for $group $flavour $process"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}

# Read the macros
foreach library $::env(VIEWS_MACRO_LIBS) {
  if {![file exists $library]} {
    puts "views: FAIL $library is missing"
    exit 1
  }
  read_liberty $library
}
