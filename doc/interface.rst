Interface
=========

zomba-srf is seen from outside through eight interfaces, two clocks and the scan ports. Every output is driven from a register. Every input is registered before it meets any logic wider than a valid/ready pair, except the two ALU result inputs, which carry no ready. A transfer on a valid/ready pair takes place at a rising edge of ``clk`` where both are high. Data outputs are undefined while their valid is low.

An FP24 vector holds four components x, y, z, w, and component c (x = 0) occupies bits [24c+23:24c]. An FP32 vector holds component c in bits [32c+31:32c], and an FP16 vector in bits [16c+15:16c]. Pixel p of a quad (0 to 3) is the pixel whose registers live in bank p.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``clk``
     - in
     - core clock, 9.615 ns (104 MHz) in functional mode, 50 ns in scan shift
   * - ``rst_n``
     - in
     - reset of the ``clk`` domain, active low, asynchronous to ``clk``
   * - ``pclk``
     - in
     - APB clock, 20 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - reset of the ``pclk`` domain, active low, asynchronous to ``pclk``
   * - ``scan_en``
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - bypasses both reset synchronizers, held high during scan test
   * - ``scan_in[23:0]``
     - in
     - scan chain inputs
   * - ``scan_out[23:0]``
     - out
     - scan chain outputs, low in functional mode before the chains are stitched

``rst_n`` is sampled by a two-flop synchronizer in the ``clk`` domain, in both directions. The domain enters reset at the third rising edge of ``clk`` after ``rst_n`` falls (the fourth if the first sample is lost to metastability) and leaves reset at the third (or fourth) rising edge after ``rst_n`` rises. One cycle before it enters reset, every RAM chip select is driven inactive, so the RAMs never see their control and address pins change while they are selected. Because the reset is applied synchronously, ``clk`` must run while ``rst_n`` is low.

``presetn`` clears the ``pclk`` domain asynchronously and is released through a two-flop synchronizer of ``pclk``. When ``test_mode`` is high, both synchronizers are bypassed and the raw reset pins reset their domains directly.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - what it covers
   * - ``rst_n``
     - 16 cycles of ``clk`` and 8 cycles of ``pclk``, whichever is longer, with both clocks running
     - up to four cycles of ``clk`` to enter reset, then the ``pclk`` side learning of it through its synchronizer (three cycles of ``pclk``) and ending the APB access under way with an error (two cycles of ``pclk``), with the dropped request reaching the ``clk`` side within the three or four cycles that the domain takes to leave reset after ``rst_n`` rises
   * - ``presetn``
     - 4 cycles of ``pclk``
     - the release synchronizer and the clearing of the request flag

While the ``clk`` domain is in reset, ``rq_ready``, ``vf_ready`` and ``tx_ret_ready`` are low, and ``rop_valid``, ``pa_op_valid``, ``tx_req_valid``, ``va_op_valid`` and ``vo_valid`` are low. Up to and including the edge at which the domain enters reset, the block can still accept and send transfers, and each one completes normally, except that a pixel operand beat 0 sent at that edge has no beat 1. After the domain leaves reset, the quad table is empty, every vertex thread is free, the control registers hold their reset values, quad input is open with four registers per quad, and the drop counters are zero.

RAM contents are kept across either reset. An APB write to a RAM that is under way when ``rst_n`` falls may or may not have taken effect, and no other word changes. In the same way, a bank word that an ALU result, texel or quad beat taken before the domain entered reset was to write may or may not have been written, and no other word changes.

The neighbours on ``clk`` (rasterizer, ROP, pixel ALU, texture unit, vertex ALU and vertex fetch) are reset by the chip with ``rst_n``, so no transfer from before a reset arrives after it. As a second guard, an ALU result or texture return whose tag names no slot or thread that waits for it is dropped and counted (see `Drop counters`_).

Rasterizer quads (west)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``rq_valid``
     - in
     - a quad beat is offered
   * - ``rq_ready``
     - out
     - the block takes the beat at this edge
   * - ``rq_data[415:0]``
     - in
     - bits [96p+95:96p] hold pixel p's FP24 vector, bits [415:384] the quad header

A quad arrives as ``PIXEL_INPUTS.count + 1`` consecutive beats (consecutive as transfers, idle cycles may come between them). Beat k writes register k of the quad in all four banks. With R registers per quad, beat k writes register k mod R, so software keeps the count below R. The count is compared with ``PIXEL_INPUTS`` at every beat, so the register is written only while no quad is partly input (for example while quad input is closed). The header of the first beat is kept until the quad is exported and is returned with the export on ``rop_quad``. The headers of later beats are not used.

A quad takes the lowest free table slot below 512/R when its first beat is accepted, and it enters the arrival order at that point. The first pixel instruction address is taken from ``PIXEL_START`` at the same point. The quad becomes eligible for issue once its last beat has been written into the banks.

``rq_ready`` is low while the beat holding register is full and while the ``clk`` domain is in reset. For a quad's first beat it is also low while the table has no free slot below 512/R and while quad input is closed (see `Registers per quad`_). The later beats of a quad whose first beat has been taken are taken in both cases, because the quad already owns its slot. Input beats are written into the banks in write slots that ALU write-back and texture returns leave free.

ROP (west)
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``rop_valid``
     - out
     - an exported quad is offered
   * - ``rop_ready``
     - in
     - the ROP takes it at this edge
   * - ``rop_data[255:0]``
     - out
     - bits [64p+63:64p] hold pixel p's FP16 vector
   * - ``rop_quad[31:0]``
     - out
     - the header of the quad's first input beat

Quads are exported in arrival order, and their table slot is freed when the export issues. ``rop_ready`` may stay low for any time. Export buffer space is counted at issue, so back-pressure holds pixel issue and loses nothing.

Pixel ALU (east)
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``pa_op_valid``
     - out
     - an operand beat is on the bus
   * - ``pa_op_first``
     - out
     - high on beat 0 of an instruction, low on beat 1
   * - ``pa_op_data[575:0]``
     - out
     - operands of the four pixels, see below
   * - ``pa_op_code[7:0]``
     - out
     - the instruction's ALU opcode, on both beats
   * - ``pa_op_tag[10:0]``
     - out
     - {slot[6:0], dst[3:0]}, on both beats, dst as written in the instruction
   * - ``pa_res_valid``
     - in
     - a result beat is on the bus
   * - ``pa_res_first``
     - in
     - high on beat 0 of a result
   * - ``pa_res_data[191:0]``
     - in
     - results of the four pixels, see below
   * - ``pa_res_tag[10:0]``
     - in
     - the tag of the instruction, on both beats

Each ALU instruction sends two beats in consecutive cycles, beat 0 with components x and y, beat 1 with components z and w. Bank p owns bits [144p+143:144p] of ``pa_op_data``. Within that quarter, 24-bit field f (bits [24f+23:24f]) holds:

.. list-table::
   :header-rows: 1

   * - field
     - beat 0
     - beat 1
   * - 0
     - src0.x
     - src0.z
   * - 1
     - src0.y
     - src0.w
   * - 2
     - src1.x
     - src1.z
   * - 3
     - src1.y
     - src1.w
   * - 4
     - src2.x
     - src2.z
   * - 5
     - src2.y
     - src2.w

The src2 fields are zero when the instruction has no src2. Beat 1 of an instruction is sent at most five cycles after the instruction issues, and beats of two instructions never interleave.

The pixel ALU returns each result as two beats in consecutive cycles, beat 0 (``pa_res_first`` high) with x and y, beat 1 with z and w, and the same tag on both. Bank p owns bits [48p+47:48p] of ``pa_res_data``, x (or z) in the low 24 bits. Results may return at any latency and in any order, at most one result in any two cycles. The block cannot stall them. A result is written whole once both beats are in, into register dst of the slot named in the tag, with the write mask of the instruction recorded at issue. A result beat 0 that is not followed by beat 1 in the next cycle, or a beat 1 without beat 0, is dropped and counted.

Texture unit (south)
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``tx_req_valid``
     - out
     - a texture request is offered
   * - ``tx_req_ready``
     - in
     - the texture unit takes it at this edge
   * - ``tx_req_coord[287:0]``
     - out
     - bits [72p+71:72p] hold pixel p's x, y and z, FP24, x in the low bits
   * - ``tx_req_tag[10:0]``
     - out
     - {slot[6:0], dst[3:0]}, dst as written in the instruction
   * - ``tx_req_sampler[3:0]``
     - out
     - bits [3:0] of the instruction's opcode field
   * - ``tx_ret_valid``
     - in
     - texels are offered
   * - ``tx_ret_ready``
     - out
     - the block takes them at this edge
   * - ``tx_ret_data[255:0]``
     - in
     - bits [64p+63:64p] hold pixel p's FP16 vector
   * - ``tx_ret_tag[10:0]``
     - in
     - the tag of the request

Requests leave in issue order. Returns may come in any order and at any latency. Each return is converted to FP24 (see `Number formats`_) and written into register dst of the slot named in the tag, with the write mask recorded at issue, in a write slot shared round robin with ALU write-back. A return whose slot does not wait for a texture return is taken and dropped, and counted. ``tx_ret_ready`` is low while the return registers are full and while the ``clk`` domain is in reset. It also stays low while the ALU write-back queue holds its threshold of results, because write-back then takes every write slot. It is low in the cycle after each return is taken, so the block takes at most one return in any two cycles.

Quads resume after the texture pass strictly in the order in which they issued their texture requests, whatever the order of the returns. Request buffer space is counted at issue, so a low ``tx_req_ready`` holds pixel issue and loses nothing.

Vertex ALU (north)
------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``va_op_valid``
     - out
     - an operand beat is on the bus, one cycle per instruction
   * - ``va_op_data[383:0]``
     - out
     - bits [127:0] src0, [255:128] src1, [383:256] the third operand, FP32 vectors
   * - ``va_op_code[7:0]``
     - out
     - {3'b000, opcode}
   * - ``va_op_tag[6:0]``
     - out
     - {thread[2:0], dst[3:0]}
   * - ``va_res_valid``
     - in
     - a result is on the bus
   * - ``va_res_data[127:0]``
     - in
     - the FP32 result vector
   * - ``va_res_tag[6:0]``
     - in
     - the tag of the instruction

The vertex ALU has exactly two register stages. A result must be on ``va_res_*`` in the second cycle after its operand beat. For a beat in cycle k, the result is presented in cycle k+2 and written into the temporary at the edge that ends cycle k+2. The block relies on this to send the thread's next operand beat, which may read the new value, in cycle k+4, so the rule is an interface requirement, and the testbench asserts it. A result is written into temporary dst of the thread named in the tag, with the instruction's write mask, if that thread has an ALU instruction outstanding with that destination. Any other result is dropped and counted. A result with dst 12 to 15 is accepted and written nowhere.

Vertex fetch and output (north)
-------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``vf_valid``
     - in
     - a vertex input register is offered
   * - ``vf_ready``
     - out
     - the block takes it at this edge
   * - ``vf_data[127:0]``
     - in
     - FP32 vector
   * - ``vf_reg[3:0]``
     - in
     - input register written (i0 to i15)
   * - ``vf_last``
     - in
     - last register of the vertex
   * - ``vo_valid``
     - out
     - an output register is offered
   * - ``vo_ready``
     - in
     - the next stage takes it at this edge
   * - ``vo_data[127:0]``
     - out
     - FP32 vector
   * - ``vo_reg[3:0]``
     - out
     - output register index, the export's dst field
   * - ``vo_last``
     - out
     - last output of the vertex

A vertex is loaded into the lowest-numbered free thread, one input register a beat, in any register order and any count. Input registers that the vertex does not write keep their previous values. Temporaries are undefined until the vertex writes them. The beat with ``vf_last`` completes the load. The thread starts at the address that ``VERTEX_START`` held when the load's first beat was taken, also when that beat waited in the input buffer. Beats pass through a two-entry input buffer before a thread is chosen, so ``vf_ready`` depends only on the buffer's fill and can be high while no thread is free. A beat then waits in the buffer until a thread is freed. ``vf_ready`` is low while the buffer is full and while the ``clk`` domain is in reset.

Vertices leave whole and in load order. All exports of one vertex are sent before any export of the next, and the export with ``vo_last`` ends the vertex. It frees its thread as it issues, before it is offered on ``vo_valid``. ``vo_ready`` may stay low for any time, because output buffer space is counted when an export is picked.

APB (west)
----------

``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[15:0]``, ``apb_wdata[31:0]``, ``apb_rdata[31:0]``, ``apb_ready`` and ``apb_slverr`` form an APB slave in the ``pclk`` domain, with the usual setup and access phases. ``apb_ready`` is high in exactly one cycle of each access phase, the last one, and ``apb_slverr`` and (for a read) ``apb_rdata`` are valid in that cycle. Every access is carried into the ``clk`` domain by a request and acknowledge handshake, so it takes several cycles of ``pclk``, and accesses are done one at a time in the order given. A register write takes effect at a ``clk`` edge between its setup phase and its ``apb_ready``, so a quad or vertex whose first beat is taken in between may start at either value of ``PIXEL_START`` or ``VERTEX_START``. ``apb_addr[1:0]`` are ignored.

An access ends with ``apb_slverr`` high, and no effect, when its address is unmapped, when it writes a read-only register, when it is a ``PIXEL_RESUME`` write while the block is not drained, or when the ``clk`` domain is in reset as seen through the ``pclk`` side's synchronizer. An access that was under way when the ``clk`` domain entered reset ends with ``apb_slverr`` high and may have taken effect, unless the ``clk`` side had already acknowledged it, in which case it can also end normally with its effect. The testbench accepts either outcome for an access whose ``apb_ready`` comes within four cycles of ``pclk`` after the ``clk`` domain enters reset. Because the ``pclk`` side learns of the ``clk`` domain's reset state through a synchronizer, an access that starts within four cycles of ``pclk`` after either edge of the ``clk`` domain's reset can end either way, and the testbench accepts both outcomes there.

When ``presetn`` falls during an access, the access is abandoned on the APB side. Its address, data and direction registers have no reset and hold their values until the ``clk`` side has finished or dropped the request, so a write under way is either done whole at its own address or not at all. The first access after ``presetn`` rises waits (``apb_ready`` low) until the ``clk`` side has closed the handshake.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000 to 0x07FC
     - program
     - R/W
     - instruction word w at 4w (w = 0 to 511)
   * - 0x1000 to 0x1FFC
     - constants
     - R/W
     - component c of vertex constant k at 0x1000 + 16k + 4c (FP32)
   * - 0x2000
     - ``ID``
     - R
     - [31:16] 0x5A5F, [15:8] 0x01, [2:0] number of vertex threads
   * - 0x2004
     - ``PIXEL_START``
     - R/W
     - [8:0] address of a quad's first instruction, reset 0
   * - 0x2008
     - ``PIXEL_INPUTS``
     - R/W
     - [3:0] input beats per quad minus one, reset 0
   * - 0x200C
     - ``PIXEL_REGS``
     - R/W
     - [1:0] pending registers per quad: 0 for 4, 1 for 8, 2 or 3 for 16, reset 0
   * - 0x2010
     - ``PIXEL_RESUME``
     - W
     - a write with bit 0 set applies the pending registers per quad and opens quad input, reads 0
   * - 0x2014
     - ``PIXEL_STATUS``
     - R
     - [0] input open, [1] drained, [5:4] registers per quad in use (the ``PIXEL_REGS`` code as written), [15:8] quads in the table
   * - 0x2018
     - ``VERTEX_START``
     - R/W
     - [8:0] address of a vertex thread's first instruction, reset 0
   * - 0x201C
     - ``VERTEX_STATUS``
     - R
     - [3:0] loaded threads, [7:4] free threads. A thread counts as loaded from its last input beat until its export with ``vo_last`` issues, and as free from then until a first beat reaches it. A thread being loaded counts as neither
   * - 0x2020
     - ``DROP_PIXEL``
     - R/W
     - [15:0] ALU results dropped, [31:16] texture returns dropped, saturating, any write clears both
   * - 0x2024
     - ``DROP_VERTEX``
     - R/W
     - [15:0] vertex ALU results dropped, saturating, any write clears it

Every other address is unmapped. Unused register bits read as zero and are ignored on write. Fields that are written and read back return the value written, and a constant component does so once its constant is committed (see `Constant commit`_).

The program RAM is shared. Its port 0 serves pixel instruction fetch on alternate cycles and APB on the others, so an APB program access never waits for the pixel half. Its port 1 serves vertex prefetch. When an APB program write and a vertex prefetch name the same word in one cycle, the prefetch waits one cycle. A fetch of either half done after the write has completed (``apb_ready``) returns the new word, and one done before the write was requested returns the old word. Between these two points the order is free, so software writes a program while no quad or thread runs it.

An APB read of a constant takes port 0 of one constant RAM (x and y in RAM 0, z and w in RAM 1, constant k in words 2k and 2k+1) for one cycle and delays the next vertex pick by one cycle. Constant writes are described under `Constant commit`_.

Constant commit
---------------

The constant commit lets software update constants while vertex programs read them. A constant is written as four words, but only the write of w changes the RAMs. Software updates a constant by writing the components that change, x, y and z in any order and w last, with no write to another constant in between. Every vertex instruction then reads the four components of that constant either all from before the update or all from after it. Releases up to 1.2 wrote each component to the RAMs at its own write, with the same address map.

The ``clk`` domain holds one constant under update: its index and the components x, y and z, each with a held flag. A write of x, y or z to constant k, while nothing or only components of k are held, places the word in the held component, which a second write of the same component replaces, and the access ends without using a RAM or delaying a vertex pick. A write of w to constant k commits the constant. The commit takes port 0 of both constant RAMs for two consecutive cycles, in which no vertex instruction is picked:

.. list-table::
   :header-rows: 1

   * - commit cycle
     - RAM 0
     - RAM 1
   * - first
     - word 2k from held x
     - word 2k from held z
   * - second
     - word 2k+1 from held y
     - word 2k+1 from w

A component that is not held is not written and keeps its value. The held flags clear at the end of the commit. ``apb_ready`` of the write that caused a commit comes after its last RAM write, so an instruction picked after it reads the whole new constant, and an instruction picked before the first commit cycle reads the whole old one. The operand beat of an instruction leaves on ``va_op_data`` two cycles after its pick (Specification, Vertex issue).

An APB read of a constant returns the RAM word, so held components are not seen until they are committed. The outcome where requests meet is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - w written while some of x, y and z are not held
     - only the held components and w are written, the others keep their values
   * - x, y or z written to constant k while components of constant j are held
     - the held components of j are committed first, without w, and only then is the word held for k, so j is updated without its w and this write delays up to two picks
   * - w written to constant k while components of constant j are held
     - the held components of j are committed first, without w, then k is committed with w alone, in four commit cycles
   * - w written before x, y or z of the same constant
     - w is committed alone, and the later components stay held until the next commit
   * - read of a constant that has held components
     - the RAM word, held components are not returned
   * - back-to-back updates of two constants
     - each w commits its own constant
   * - APB access while a commit is under way
     - waits (``apb_ready`` low), because accesses are done one at a time and the w write ends after its commit
   * - ``rst_n`` while components are held
     - the held flags clear and the held words are lost, the RAMs keep their contents
   * - ``rst_n`` during a commit
     - any of the commit's words may have been written and no other word changes, and the write that caused it ends as an access cut by a ``clk`` reset
   * - ``presetn`` while components are held
     - the components stay held and the next commit writes them
   * - ``presetn`` during the w write
     - the access is abandoned on the APB side; if the ``clk`` side has taken the request it completes the whole commit, and otherwise the write has no effect and the components stay held

A commit delays at most two vertex picks, and a commit that first commits another constant at most four. Writes of x, y and z to the held constant delay none.

No status shows the held components. After a reset of either domain that may have cut an update, software writes that constant again whole, with w last, before it writes any other constant, because a ``rst_n`` loses held components and a ``presetn`` leaves them held for the next commit.

Registers per quad
------------------

A shader declares R registers per quad, R in {4, 8, 16}, so 128, 64 or 32 quads can be in flight. A quad in table slot s owns bank addresses s*R to s*R+R-1, and register index bits at or above log2(R) are ignored.

A write to ``PIXEL_REGS`` records the new R and closes quad input at the next quad boundary (a quad whose first beat has been taken still receives its remaining beats). Once input is closed and the quad table is empty, ``PIXEL_STATUS.drained`` is set and input stays closed. Software then loads the new program and writes ``PIXEL_RESUME``, which applies R and reopens input. A ``PIXEL_RESUME`` write while the block is not drained ends with ``apb_slverr`` and changes nothing, and one with bit 0 clear while the block is drained does nothing. Applying R never disturbs a quad, because the table is empty.

Pixel instructions
------------------

A pixel instruction is one 32-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [31:30]
     - kind
     - 0 ALU, 1 texture, 2 export, 3 reserved and executed as ALU
   * - [29]
     - export next
     - the quad's next instruction is its export
   * - [28]
     - has src2
     - ALU only: the instruction reads src2
   * - [27:24]
     - write mask
     - bit 24+c enables component c of the destination
   * - [23:20]
     - dst
     - destination register
   * - [19:16]
     - src2
     - third source register
   * - [15:12]
     - src1
     - second source register
   * - [11:8]
     - src0
     - first source register, the coordinates of a texture request, the exported register
   * - [7:0]
     - opcode
     - ``pa_op_code`` of an ALU instruction, ``tx_req_sampler`` (bits [3:0]) of a texture request

Each quad runs a straight program from its start address, one instruction after the other. A program address past 511 wraps to 0. One quad instruction issues every two cycles at most, picked round robin among the eligible quads by slot number, starting after the last slot picked.

An ALU instruction reads src0, src1 and src2 (when it has one) and sends them to the pixel ALU. The quad is not picked again until the result has been written. A texture instruction reads src0, sends x, y and z of each pixel with its tag, and puts the quad in the texture pass. The quad leaves it, in request order, once its return is written. An export reads src0, converts it to FP16, sends it with the quad header, and frees the slot. It is the quad's last instruction.

A quad whose export-next bit was recorded at issue stays out of the round robin, after its instruction has completed, until it is the oldest quad in the table. An export fetched for a quad that is not the oldest is dropped without effect and the quad then waits in the same way, so a missing export-next bit costs one issue slot and never blocks other quads.

Write slots
-----------

Each bank has one write port (RAM port 0). Every two-cycle issue period has at least one write slot, and two when the instruction issued has no src2 or is not an ALU instruction, or when nothing issues. Three writers share the slots: the ALU write-back queue, texture returns and quad input. Write-back and texture returns alternate round robin, the next grant going to the other writer after each one served. When the write-back queue holds two results (its threshold), write-back takes every slot until it holds fewer. Quad input takes a slot that neither uses.

Writers never meet on one address, because a quad has at most one instruction outstanding and quad input writes only quads that have not yet started. The order between writes of different writers is therefore free. No write is ever lost, because ALU results always find a place in the write-back queue, texture returns wait on ``tx_ret_ready`` and quad beats wait on ``rq_ready``.

Vertex instructions
-------------------

A vertex instruction is one 32-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [31:27]
     - opcode
     - 0 to 30 are ALU operations, sent on ``va_op_code``, and 31 is an export
   * - [26:23]
     - dst
     - temporary t0 to t11 of an ALU operation (12 to 15 write nothing), or ``vo_reg`` of an export
   * - [22:19]
     - write mask
     - bit 19+c enables component c of an ALU operation, and bit 19 of an export is ``vo_last``
   * - [18:14]
     - src0
     - register (see below), or the exported register
   * - [13:9]
     - src1
     - register
   * - [8:0]
     - third
     - vertex constant [7:0] when bit 8 is set, register [4:0] when it is clear

A register number selects i0 to i15 for 0 to 15, t0 to t11 for 16 to 27, and reads zero for 28 to 31.

Threads are picked round robin, at most one instruction a cycle. A thread is picked at most once in any four cycles, and its next instruction reads the result of the previous one. A thread whose next instruction is an export is picked only while it holds the export token, which the oldest loaded thread holds and which passes on at the export with ``vo_last``. A thread runs a straight program from its start address, and an address past 511 wraps to 0. Each thread keeps its next instruction in a prefetch register, so a thread waits only for its first instruction after a load. Program RAM port 1 refills one thread's prefetch register a cycle.

Number formats
--------------

FP24 has a sign bit [23], a 7-bit exponent [22:16] with bias 63, and a 16-bit mantissa [15:0]. Exponent 0 with mantissa 0 is zero, and exponent 127 is infinity (mantissa 0) or NaN.

An FP16 texel (sign, 5-bit exponent with bias 15, 10-bit mantissa) converts to FP24 exactly. A normal number gets exponent e+48 and mantissa m followed by six zeros. A subnormal is normalized. Zero keeps its sign, infinity becomes FP24 infinity, and NaN becomes FP24 NaN with mantissa m followed by six zeros.

An FP24 export converts to FP16 by dropping the low six mantissa bits. With FP24 exponent E, E from 49 to 78 gives FP16 exponent E-48 and the top ten mantissa bits. E of 79 to 126 gives infinity, E of 48 or less gives zero (subnormals are flushed), both with the sign kept. Infinity stays infinity, and a NaN gives sign, exponent 31 and mantissa 0x200.

Drop counters
-------------

``DROP_PIXEL`` and ``DROP_VERTEX`` count results and returns that no slot or thread waits for. Under a correct neighbour they stay zero. They saturate at 0xFFFF and clear on any write and on reset of the ``clk`` domain. A count and a clearing write in the same cycle leave the counter at zero.
