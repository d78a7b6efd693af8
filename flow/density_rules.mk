# DENSITY RULES
# The kit's density rules, run once through sign-off on each level's GDS.
DENSITY_OUT := build/signoff_density

# The top runs after the partition even when the partition fails, so that both verdicts are printed.
density-rules:
	@mkdir -p $(DENSITY_OUT)
	@status=0; \
	for level in partition top; do \
	    start=$$(date +%s); \
	    signoff run signoff/raycast_$${level}_density.toml --only drc --out $(DENSITY_OUT)/$$level \
	        > $(DENSITY_OUT)/$$level.log 2>&1 || status=1; \
	    echo "$$level: $$(( $$(date +%s) - start )) s, log in $(DENSITY_OUT)/$$level.log"; \
	done; \
	for level in partition top; do \
	    grep -E '^[A-Z/]+ +drc |^ +fail rule/|^SIGNOFF ' $(DENSITY_OUT)/$$level.log || { echo "$$level: no verdict"; status=1; }; \
	done; \
	exit $$status

.PHONY: density-rules
