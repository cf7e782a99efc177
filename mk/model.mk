# Accumulation protocol models

MODEL_DIR ?= $(or $(BUILD),build)/model

# The Murphi models need rumur, a Debian package. It is installed here when
# missing and the user is root, so that make release runs on a new machine;
# otherwise the check fails and names the package.
.PHONY: model
model:
	@if ! command -v rumur >/dev/null && [ "$$(id -u)" = 0 ] && command -v apt-get >/dev/null; then \
	    echo "model: installing rumur"; \
	    { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur >/dev/null; } \
	        || echo "model: apt-get could not install rumur"; \
	fi
	bash formal/murphi/check_models.sh $(MODEL_DIR)
