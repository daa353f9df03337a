# Segment protocol models

MODELS = segments merge_pipeline
BROKEN = -DFREE_IGNORES_SCANOUT

.PHONY: all $(MODELS) bad clean

all: $(MODELS)

$(MODELS):
	./check.sh $@

# Deferred free that ignores the scanout line must give a counterexample
bad:
	./check.sh segments $(BROKEN); first=$$?; \
	./check.sh merge_pipeline $(BROKEN); second=$$?; \
	test $$first -eq 0 -a $$second -eq 0

clean:
	rm -rf build
