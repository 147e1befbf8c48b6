# Model checking of the flush protocol and the decode pipeline

BUILD ?= /var/cache/pawpaw_fdm/model
export BUILD

# The pipeline runs with two message slots a beat and all traffic, and
# with three and RwD traffic only, so that one beat can close a line,
# open the next and fill its first slot.
THREE_SLOTS := SLOTS=5 REQ_TRAFFIC=false

.PHONY: model messages pipeline header tools clean

model: messages pipeline

# Each model passes as written and fails with each fault switched in.
messages: header tools
	@./run.sh messages pass
	@for fault in 1 2 3 4 5 6 7; do ./run.sh messages fail FAULT=$$fault || exit 1; done

pipeline: header tools
	@for buffers in 2 3; do ./run.sh pipeline pass LINE_BUFFERS=$$buffers || exit 1; done
	@for buffers in 2 3; do ./run.sh pipeline pass $(THREE_SLOTS) LINE_BUFFERS=$$buffers || exit 1; done
	@./run.sh pipeline fail LINE_BUFFERS=1
	@./run.sh pipeline fail FIFO_DEPTH=2
	@for fault in 1 2 3 4 5 6; do ./run.sh pipeline fail FAULT=$$fault || exit 1; done

header:
	@printf '%-46s %6s %10s %6s  %s\n' configuration result states time failure

tools:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

clean:
	rm -rf $(BUILD)
