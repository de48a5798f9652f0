#------------------------------------------------------------------------------
# mbist.sdc
# Release 1.2 partition constraints in mbist mode
#------------------------------------------------------------------------------

source constraints/dre_stripe/mbist.sdc
