changed
kept
