.PHONY: model

model:
	bash run.sh
