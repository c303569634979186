PICTURE_ODB ?= build/flow/results/asap7/pws/base/6_final.odb
PICTURE_WORK ?= build/picture
PICTURE_PNG ?= $(PICTURE_WORK)/pws.png
PICTURE_DUMP = $(PICTURE_WORK)/layout.txt
PICTURE_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

.PHONY: picture picture-bad

# layout picture from a placed or routed database
picture:
	rm -f $(PICTURE_PNG) $(PICTURE_DUMP)
	mkdir -p $(PICTURE_WORK) $(dir $(PICTURE_PNG))
	LAYOUT_ODB=$(abspath $(PICTURE_ODB)) LAYOUT_DUMP=$(abspath $(PICTURE_DUMP)) $(PICTURE_OPENROAD) scripts/layout_dump.tcl
	python3 scripts/layout_picture.py $(PICTURE_DUMP) $(PICTURE_PNG)

# The picture must fail on a database that is not there and on a dump line
# it does not understand, and must leave no picture behind.
picture-bad:
	mkdir -p $(PICTURE_WORK)/bad
	rm -f $(PICTURE_WORK)/bad/missing.odb
	! $(MAKE) --no-print-directory -f scripts/picture.mk picture PICTURE_ODB=$(PICTURE_WORK)/bad/missing.odb \
		PICTURE_WORK=$(PICTURE_WORK)/bad PICTURE_PNG=$(PICTURE_WORK)/bad/missing.png > $(PICTURE_WORK)/bad/missing.log 2>&1
	grep "^PICTURE FAIL: database .*missing.odb not found" $(PICTURE_WORK)/bad/missing.log
	test ! -e $(PICTURE_WORK)/bad/missing.png
	rm -f $(PICTURE_WORK)/bad/unparsed.png
	printf 'design pws bad.odb\ndie 0 0 20 10\ncore 1 1 19 9\nmacro 1 2 2 8 8\n' > $(PICTURE_WORK)/bad/unparsed.txt
	! python3 scripts/layout_picture.py $(PICTURE_WORK)/bad/unparsed.txt $(PICTURE_WORK)/bad/unparsed.png \
		> $(PICTURE_WORK)/bad/unparsed.log 2>&1
	grep "^PICTURE FAIL: .*unparsed.txt line 4 not understood" $(PICTURE_WORK)/bad/unparsed.log
	test ! -e $(PICTURE_WORK)/bad/unparsed.png
