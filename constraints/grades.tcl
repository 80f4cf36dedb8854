# SPEED GRADES
# One layout is signed off at both grades. Sign-off's mode variables and the flow's
# environment name the grade in GRADE, and a constraint read without one stops, so that no
# run is timed at a grade that nobody chose.
set grade_periods {
  137 {clk 7.30 cfg_clk 14.60}
  150 {clk 6.666 cfg_clk 13.332}
}
if {![info exists ::env(GRADE)] || ![dict exists $grade_periods $::env(GRADE)]} {
  error "GRADE must name a speed grade: [dict keys $grade_periods]"
}
set grade $::env(GRADE)
set clk_period [dict get $grade_periods $grade clk]
set cfg_clk_period [dict get $grade_periods $grade cfg_clk]
