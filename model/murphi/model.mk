# ============================================================================
# model.mk                 Murphi directory models, target model
# ============================================================================

MODEL_SRC     := model/murphi
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4

model_const = s/^\( *$(1) *:\).*/\1 $(2);/
model_run   = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) \
              bash $(MODEL_SRC)/run_model.sh

# ---------------------------------------------------------------- runs
# The liveness proof of three hosts alone takes over four minutes, so that
# run checks safety and stuck states only.
MODEL_MSGS       := $(MODEL_SRC)/dirchk_msgs.m
MODEL_BANK       := $(MODEL_SRC)/dirchk_bank.m
MODEL_THREE      := $(call model_const,HOSTS,3);/^liveness/,/^$$/d
MODEL_FAULTY     := $(call model_const,FAULTY_DEVICE,true)
MODEL_NO_EVICT   := $(call model_const,EVICT_EVENTS,false)
MODEL_E_AS_S     := $(call model_const,BIRSP_E_EVENT,false)
MODEL_ANY_S      := $(MODEL_FAULTY);$(call model_const,OWNER_BIRSP_S,false)
MODEL_PLANNED    := $(call model_const,FORWARD_AS_PLANNED,true)
MODEL_KEEP_FWD   := $(call model_const,SWEEP_CLEARS_FORWARD,false)

# Without EVICT the checker keeps a host that gave the line up, which shows
# as a false violation or as a checker that disagrees with the device.
NO_EVICT_ERRORS  := no violation on legal traffic|checker agrees with the device when quiet

# BIRspE taken as BIRSP_S, or a BIRSP_S from any host, clears the owner's
# exclusive flag while the owner still holds E.
OWNER_LOST       := an owner stays recorded until the stream shows it giving up
E_AS_S_ERRORS    := $(OWNER_LOST)|checker agrees with the device when quiet

# A wrong forward shows as a wrong verdict or as a stale word in a quiet bank,
# whichever trace the threads reach first.
FORWARD_ERRORS   := verdict differs from the sequential directory|every word matches the sequential directory

.PHONY: model
model:
	@failed=0; \
	run() { $(model_run) "$$@" || failed=$$((failed + 1)); }; \
	run msgs            $(MODEL_MSGS) pass; \
	run msgs_faulty     $(MODEL_MSGS) pass '$(MODEL_FAULTY)'; \
	run msgs_three      $(MODEL_MSGS) pass '$(MODEL_THREE)'; \
	run msgs_no_evict   $(MODEL_MSGS) '$(NO_EVICT_ERRORS)' '$(MODEL_NO_EVICT)'; \
	run msgs_e_as_s     $(MODEL_MSGS) '$(E_AS_S_ERRORS)' '$(MODEL_E_AS_S)'; \
	run msgs_any_s      $(MODEL_MSGS) '$(OWNER_LOST)' '$(MODEL_ANY_S)'; \
	run bank            $(MODEL_BANK) pass; \
	run bank_planned    $(MODEL_BANK) '$(FORWARD_ERRORS)' '$(MODEL_PLANNED)'; \
	run bank_keep_fwd   $(MODEL_BANK) '$(FORWARD_ERRORS)' '$(MODEL_KEEP_FWD)'; \
	echo "model: $$((9 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
