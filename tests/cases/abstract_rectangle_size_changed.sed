# Grow the macro's height to 1600 um, past the layout's die.
s/^\(  SIZE [0-9.]*\) BY [0-9.]* ;/\1 BY 1600 ;/
