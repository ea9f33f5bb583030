# Release 1.1 digest, masks of release 1.2 and the spare list of its layout

.PHONY: eco1-digest eco1-digest-check eco2-masks eco2-spares

# Digest of the 1.1 layout: every component with its master and place, fill
# included, and a hash of each GDS layer. runs/ keeps the one of the release
# build, which a rebuild of 1.1 must match before 1.2 starts from it.
RELEASE_DIGEST := runs/release-1.1.digest.gz
DIGEST_DEF := build/eco1/pnr/final.def
DIGEST_GDS := build/eco1/gds/$(TOP).gds

eco1-digest: build/eco1/digest.txt.gz

build/eco1/digest.txt.gz: $(DIGEST_DEF) $(DIGEST_GDS) scripts/layout_digest.py
	python3 scripts/layout_digest.py write $(DIGEST_DEF) $(DIGEST_GDS) $@

eco1-digest-check: $(DIGEST_DEF) $(DIGEST_GDS)
	python3 scripts/layout_digest.py check $(DIGEST_DEF) $(DIGEST_GDS) $(RELEASE_DIGEST)

# Masks that 1.2 cuts again: every layer that differs from 1.1, which fails
# on any layer below M1
MASKS_GDS := build/eco2/gds/$(TOP).gds

eco2-masks: build/eco2/masks.txt

build/eco2/masks.txt: $(DIGEST_GDS) $(MASKS_GDS) scripts/mask_diff.py
	@mkdir -p $(@D)
	python3 scripts/mask_diff.py --platform $(PLATFORM_DIR) --threads 4 $(DIGEST_GDS) $(MASKS_GDS) > $@.new \
	  || { rm -f $@; cat $@.new; exit 1; }
	mv $@.new $@
	tail -3 $@

# Spare list of the 1.2 layout, from the 1.1 list, with the cells it used
SPARE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

eco2-spares: build/eco2/pnr/spares.txt

build/eco2/pnr/spares.txt: build/eco2/pnr/final.def build/eco1/pnr/spares.txt scripts/spare_list.py
	python3 scripts/spare_list.py --def $< --spares build/eco1/pnr/spares.txt --lef $(SPARE_LEFS) --out $@
