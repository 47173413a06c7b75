# Extraction of the hand-off SPEF, included by the Makefile

# laypnr's own extraction of the re-read routed layout gave 36% more wire capacitance than
# sign-off's and a worst setup slack of -16.5 ps where sign-off has +10.9 ps (integration notes, Hand-off
# views). OpenROAD's extractor, which sign-off runs, gives sign-off's SPEF to the byte, so it
# writes the hand-off's. The other hand-off views come from laypnr through LAYOUT.
EXTRACT = openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
