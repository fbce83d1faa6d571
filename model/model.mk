# Protocol models

# Run both models; outside CI, since each takes up to a few minutes
.PHONY: model
model:
	bash model/run.sh
