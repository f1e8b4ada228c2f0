# Bad input for the static drop check: one feed point in the middle of each
# of the tile's straps, in place of one every mesh pitch

set feed_pitch 1000.0
