#------------------------------------------------------------------------------
# shift.sdc
# Top constraints in scan shift mode at the 148.5 MHz speed grade
#------------------------------------------------------------------------------

# The test and group clocks do not change with the pixel clock's grade.
source constraints/dre_top/shift.sdc
