# The sign-off constraints handed off as they stand, with only a comment line added
1i\
# Copy of constraints/xcor_func.sdc
