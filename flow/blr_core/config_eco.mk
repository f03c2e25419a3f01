include $(dir $(abspath $(DESIGN_CONFIG)))config.mk

# FINISHING
# Release 1.1 places its Metal5 fill shapes 0.7 um apart instead of 0.5 um, so that
# the chip stays two points under the kit's 60% global Metal5 maximum (Mn.k) once the
# block has changed (record blr_chip Metal5 density). FILL_CONFIG is an override in
# config.mk, which a setting on the command line cannot change, so it is overridden again.
override export FILL_CONFIG = $(BLOCK_DIR)/fill_eco.json
