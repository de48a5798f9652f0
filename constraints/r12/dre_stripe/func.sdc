#------------------------------------------------------------------------------
# func.sdc
# Release 1.2 partition constraints in func mode
#------------------------------------------------------------------------------

source constraints/dre_stripe/func.sdc
