# check_setup lines that are notes on the libraries, not findings on the constraints

# laypnr reports each timing arc that a corner's library lacks for a linked cell.
set setup_notes {STA-1122}
