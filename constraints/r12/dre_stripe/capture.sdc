#------------------------------------------------------------------------------
# capture.sdc
# Release 1.2 partition constraints in capture mode
#------------------------------------------------------------------------------

source constraints/dre_stripe/capture.sdc
