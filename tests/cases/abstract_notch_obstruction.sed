# Put the notch back on Metal3, from the corners of the overlap polygon.
/^ *POLYGON /{
p
s/^ *POLYGON \([^ ]* \)\{2\}\([^ ]*\) [^ ]* [^ ]* [^ ]* \([^ ]*\) \([^ ]*\) [^ ]* \([^ ]*\) .*/    LAYER Metal3 ;\n      RECT  \3 \4 \2 \5 ;/
}
