# Reference model and test vectors

.PHONY: model model-test

model:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py
