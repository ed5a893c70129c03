# ----------------------------------------------------------------------
# layout.mk
# Command lines of the layout tool and the picture viewer
# ----------------------------------------------------------------------

LAYPNR   ?= laypnr
OPENROAD ?= openroad

# A stage script runs in a fresh session and ends the session itself.
LAYOUT_RUN = $(LAYPNR) -exit

# Pictures are drawn by OpenROAD's viewer without a display.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit
