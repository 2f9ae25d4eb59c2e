# Before the final report

# Give M8 and M9 resistance
# The platform leaves both at zero, which stops the supply analysis (PSM-0021). The values are the
# extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
puts "final_report: M8 and M9 resistance set"
