# Protocol models, run outside CI

.PHONY: model

# Check both Murphi models and their broken variants
model:
	murphi/run.sh
