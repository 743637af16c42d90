changed
kept
other
