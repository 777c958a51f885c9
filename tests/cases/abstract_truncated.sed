/^  OBS$/q
