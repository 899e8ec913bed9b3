# the stock flow runs on laypnr, which takes OpenROAD's commands and variables
export OPENROAD_EXE := /usr/local/bin/laypnr
