#------------------------------------------------------------------------------
# capture.sdc
# Partition constraints in capture mode at the 148.5 MHz speed grade
#------------------------------------------------------------------------------

# The scan clocks and the scan-enable budget of release 1.2 do not change
# with the pixel clock's grade.
source constraints/r12/dre_stripe/capture.sdc
