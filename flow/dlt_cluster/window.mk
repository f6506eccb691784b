# SETUP AGAINST HOLD
# Not used at the top, whose database passes through unchanged.
