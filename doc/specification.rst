Specification
=============

zomba-srf is the shader register file pair of the graphics processor, and the chip carries two copies. The pixel half holds the registers of up to 128 quads in four banks of RAM, issues one quad instruction every two cycles to the pixel ALU on the east edge, sends texture requests south and takes their returns in any order, and hands finished quads to the ROP on the west edge. The vertex half holds the registers of its vertex threads in flops and sends three operands a cycle to the vertex ALU on the north edge. Programs and vertex constants are loaded over APB. The behaviour at the ports is specified in the Interface document.

The block is one flat level, ``zomba_srf``, on sky130hd with 15 RAM macros. The number of vertex threads is the parameter ``VERTEX_THREADS`` (n), 1 to 5, planned at 4 and fixed at the trial synthesis (see `Outline and vertex threads`_). Every unit is built at full size.

Units and hierarchy
-------------------

The instance names below are used by the floorplan and the flow scripts to find the units and their RAMs.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_clk_reset``
     - ``srf_reset_sync``
     - ``clk`` domain reset, synchronized at assertion and release, and the RAM quiet signal ``ram_quiet``
   * - ``u_pclk_reset``
     - ``srf_reset_sync``
     - ``pclk`` domain reset, asserted asynchronously and released through a synchronizer
   * - ``u_apb``
     - ``srf_apb_bridge``
     - APB slave in the ``pclk`` domain and the request and acknowledge handshake into ``clk``
   * - ``u_regs``
     - ``srf_regs``
     - control and status registers and the decode of host requests to the program RAM, the constants and the registers
   * - ``u_program``
     - ``srf_program_mem``
     - program RAM (``u_ram``) with its port arbitration
   * - ``u_pixel``
     - ``srf_pixel_half``
     - wiring of the pixel half
   * - ``u_pixel/u_quad_table``
     - ``srf_quad_table``
     - 128 slots of quad state in 16 groups, the second stage of slot allocation and the arrival order for export
   * - ``u_pixel/u_quad_table/g_group[0]/u_group`` to ``g_group[15]/u_group``
     - ``srf_quad_group``
     - state, pc, pending destination and mask and export-next bit of 8 slots, with the group's first stage of the pick and of the allocation
   * - ``u_pixel/u_quad_header_queue``
     - ``srf_quad_header_queue``
     - headers of the quads in flight, in arrival order, written at allocation and read at export
   * - ``u_pixel/u_quad_in``
     - ``srf_quad_in``
     - rasterizer quad stream into the banks and the quad table
   * - ``u_pixel/u_pixel_seq``
     - ``srf_pixel_seq``
     - second stage of the round-robin quad pick, instruction fetch and decode, bank addresses, write-slot plan, issue
   * - ``u_pixel/u_bank_0`` to ``u_bank_3``
     - ``srf_pixel_bank``
     - the registers of one pixel of every quad in three RAMs (``u_ram_0`` to ``u_ram_2``), with read and write slot control
   * - ``u_pixel/u_slice_0`` to ``u_slice_3``
     - ``srf_pixel_slice``
     - the datapath of one pixel beside its bank: quad input, operand staging and beats, result beats, the write-back queue data, texture coordinate beats, texel assembly and FP16 to FP24 conversion, FP24 to FP16 export, and the port 0 write multiplexer
   * - ``u_pixel/u_write_arb``
     - ``srf_write_arb``
     - write-slot arbitration, and the count, pointers and tags of the ALU write-back queue
   * - ``u_pixel/u_operand_path``
     - ``srf_operand_path``
     - operand staging and the two operand beats to the pixel ALU
   * - ``u_pixel/u_tex_path``
     - ``srf_tex_path``
     - texture request and return control, tags, resequencing queue
   * - ``u_pixel/u_tex_edge``
     - ``srf_tex_edge``
     - request assembly and buffer data, and the return register, beside the texture pins
   * - ``u_pixel/u_rop_out``
     - ``srf_rop_out``
     - export, FP24 to FP16 conversion, ROP stream
   * - ``u_vertex``
     - ``srf_vertex_half``
     - wiring of the vertex half
   * - ``u_vertex/u_vertex_regs``
     - ``srf_vertex_regs``
     - three-read flop file of n threads, each with 16 inputs and 12 temporaries of FP32 vec4
   * - ``u_vertex/u_vertex_seq``
     - ``srf_vertex_seq``
     - thread allocation, round-robin pick, prefetch, operand selects, export order
   * - ``u_vertex/u_vertex_const``
     - ``srf_vertex_const``
     - 256 FP32 vec4 constants in two RAMs (``u_ram_0``, ``u_ram_1``), with the hold buffer and commit of constant writes

The RAM macro, the clock-gate cell and the synchronizers are used only through the wrappers ``srf_sram_512x32`` (macro instance ``u_macro``), ``srf_clock_gate``, ``srf_sync`` and ``srf_reset_sync``. The two halves meet only at the program RAM and at ``u_regs``.

.. list-table:: Connections between the halves and the shared units
   :header-rows: 1

   * - signals
     - between
     - use
   * - ``fetch_valid``, ``fetch_address``, ``fetch_data``
     - ``u_pixel`` and ``u_program``
     - pixel instruction fetch on program RAM port 0, never in two consecutive cycles
   * - ``vfetch_valid``, ``vfetch_address``, ``vfetch_taken``, ``vfetch_data``
     - ``u_vertex`` and ``u_program``
     - vertex prefetch on program RAM port 1, retried when ``vfetch_taken`` is low
   * - ``prog_request`` to ``prog_read_data``
     - ``u_regs`` and ``u_program``
     - host access on port 0 in a cycle without pixel fetch
   * - ``const_request`` to ``const_read_data``
     - ``u_regs`` and ``u_vertex``
     - host access to one constant component
   * - ``cfg_pixel_start``, ``cfg_pixel_inputs``, ``cfg_regs_code``, ``input_open``
     - ``u_regs`` to ``u_pixel``
     - pixel configuration and the quad input gate
   * - ``quad_count``, ``quad_partial``, ``drop_alu``, ``drop_tex``
     - ``u_pixel`` to ``u_regs``
     - pixel status and drop pulses
   * - ``cfg_vertex_start``, ``loaded_threads``, ``free_threads``, ``drop_vertex``
     - ``u_regs`` and ``u_vertex``
     - vertex configuration, status and drop pulses
   * - ``host_request`` to ``host_read_data``
     - ``u_apb`` and ``u_regs``
     - one host access at a time, in the ``clk`` domain

Memories
--------

All 15 RAMs are ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros of 683.10 x 416.54 um (0.2845 mm2). Port 0 reads and writes with a byte mask, and port 1 only reads. Both ports latch their inputs at the rising edge of ``clk`` and give read data after the falling edge, so a read takes half a cycle and its data is registered at the next rising edge. The wrapper drives every macro input from a register. A port 0 write and a port 1 read of the same word in one cycle is never issued.

.. list-table::
   :header-rows: 1

   * - use
     - RAMs
     - organisation
     - ports
   * - pixel banks
     - 12
     - 4 banks of 3 RAMs, bank p holding pixel p of every quad. An entry is one FP24 vec4 of 96 bits, RAM j holding bits [32j+31:32j], so component c lies in bytes 3c to 3c+2 and a component write mask maps to byte masks.
     - port 1 reads two operands an instruction, port 0 reads one and writes one
   * - vertex constants
     - 2
     - constant k in words 2k and 2k+1 of each RAM, x and y in RAM 0, z and w in RAM 1
     - port 0 reads word 2k and port 1 word 2k+1, so a whole constant is read in one cycle. A host read takes port 0 of one RAM for a cycle, and a commit takes port 0 of both for two.
   * - program
     - 1
     - 512 instruction words, shared by both halves
     - port 0 for pixel fetch and host access on alternate cycles, port 1 for vertex prefetch

With R registers per quad, the quad in table slot s owns bank addresses s*R to s*R+R-1, so 512/R quads fit (128, 64 or 32). The three RAMs of a bank share one address.

Pixel issue
-----------

A quad instruction issues every two cycles at most, and the four banks work in lockstep on it. The sequencer picks the next eligible quad round robin by slot, starting after the last slot picked, fetches its instruction on program RAM port 0 and turns the register numbers into bank addresses.

.. list-table:: Pixel issue timing
   :header-rows: 1

   * - edge
     - banks
     - east port
   * - E0 (issue)
     - src0 addressed on port 1, src2 on port 0
     -
   * - E1
     - src0 and src2 registered, src1 addressed on port 1, port 0 is a write slot
     -
   * - E2
     - src1 registered, the next instruction issues
     -
   * - E3
     - beat 0 in the east transport register
     -
   * - E4
     - beat 1 in the transport register
     - beat 0 launched
   * - E5
     -
     - beat 1 launched

Reads and writes never meet on a port, and each bank carries three reads and one write per instruction. Beat 0 holds the x and y components of the three operands and beat 1 their z and w, so each bank owns a fixed 144-bit quarter of ``pa_op_data`` and a 48-bit quarter of ``pa_res_data`` (Interface, Pixel ALU), and no operand or result crosses the row of another bank. Inside a bank, src0 and src1 share one 96-bit bus from port 1, and src2 and the write data use 48-bit halves on the port 0 side. The last beat leaves five cycles after issue, one cycle inside the limit of six.

A quad has at most one ALU result outstanding, and its next instruction is not picked until that result is written. A read therefore never meets a pending write of its own quad, and no bypass is needed.

Quad table and pick
~~~~~~~~~~~~~~~~~~~

The 128 slots of the quad table form 16 groups of 8, and slot s lies in group s/8 as member s mod 8. Each group (``srf_quad_group``) keeps the state, pc, pending destination and write mask and export-next bit of its own slots. The units exchange slot numbers of 7 bits, each with a valid, and every group compares the upper 4 bits with its own number and decodes the member itself. No unit sends or receives a vector with one bit for each slot.

.. list-table:: Slot numbers sent to the groups
   :header-rows: 1

   * - slot number
     - from
     - event
   * - ``alloc_slot``
     - quad table, second allocation stage
     - allocation, with ``alloc_valid`` of ``u_quad_in``
   * - ``pick_slot``
     - ``u_pixel_seq``
     - last pick, marked picked while ``pick_valid`` is high
   * - ``cancel_slot``
     - ``u_pixel_seq``
     - instruction given back at a held issue stage
   * - ``issue_slot``
     - ``u_pixel_seq``
     - issue, acted on one edge later
   * - ``result_slot``
     - ``u_operand_path``
     - ALU result accepted into the write-back queue
   * - ``result_written_slot``
     - ``u_write_arb``
     - ALU result written
   * - ``held_slot``
     - ``u_tex_path``
     - texel held for its write slot, and written
   * - ``resume_slot``
     - ``u_tex_path``
     - head of the resequencing queue
   * - ``result_check_slot``, ``texel_slot``
     - ``u_operand_path``, ``u_tex_path``
     - due check and write mask of a result or texel

Each group returns its own results: a due flag and a write mask for the result and texel checks, a resume flag, its lowest free slot, its two pick offers and the pc of the member that ``pick_slot`` names. The quad table selects the pc by the group number of ``pick_slot``. Groups of eight keep the pick and the allocation in two stages, a search of eight members in each group and a choice among sixteen offers, so the pipeline from pick to issue keeps its timing.

The pick takes two stages. At every edge each group registers two offers, the lowest eligible member after the last pick (a later group, or a later member of the picked group) and the lowest eligible member at all, each with a valid. The slot picked at the last edge is left out of both while ``pick_valid`` is high, because the table marks it picked only at the next edge. The sequencer then takes the first group that offers a member after the last pick, or else the first group that offers one, so the pick is exactly the next eligible slot after the last one picked, wrapping at slot 127. The last pick is held on the free-running clock with a reset, and the round robin starts after slot 0.

Allocation takes the lowest free slot below 512/R in the same two stages. Each group registers its lowest free member, and the table registers the member of the lowest group that has one.

Write slots
~~~~~~~~~~~

Port 0 of every bank gives a write slot at E1 of each instruction, and a second one at E0 when the instruction reads no src2 or nothing issues. ALU write-back, texture returns and quad input compete for the slots as described in Interface, Write slots. Write-back and texture returns alternate round robin, the next grant going to the writer not served last. Quad input takes a slot that both leave free.

The write-back queue is sliced by bank. Each slice holds its 48-bit quarter of both beats of every entry (96 bits an entry) beside its bank's write pins, and chooses the port 0 write data among the quad input beat, the queue head and the held texel with the same selects that choose the address. ``u_write_arb`` keeps the count, the read and write pointers, each entry's slot, destination and write mask, the grant and the threshold, and sends the slices only the entry loads, the read pointer and the two selects.

The pixel ALU cannot be stalled, so ALU results collect in a write-back queue. When the queue holds its threshold of 2 results, write-back takes every slot and ``tx_ret_ready`` falls. The queue is 4 entries deep. The bound follows from two rates. A result is complete only after two beats and the ALU sends at most one result in any two cycles, while every two-cycle issue period has at least one write slot. Once the threshold is reached, every period therefore removes at least one result and adds at most one, and the queue can pass the threshold only by the result that completes before its first override slot. It never holds more than 3, and the fourth entry is spare. The bound does not depend on the ALU latency, so no credit is taken at issue and issue is never held for write-back.

Texture pass
~~~~~~~~~~~~

A texture instruction reads its coordinate register, sends x, y and z of the four pixels with a tag of slot and destination, and records its write mask. The quad then enters the resequencing queue, in issue order. Returns arrive in any order, are converted to FP24, are written in free write slots and mark their queue entry done. Quads leave the queue and become eligible again strictly in the order in which they entered it, whatever the order of the returns. The queue holds slot numbers only, and the data stays in the bank slices and at the south edge.

Coordinates and texels cross the RAM rows in two beats, so each bank slice has 36 coordinate wires and 32 texel wires to the south edge. A texture instruction reads no src1, so the port 1 register holds the coordinates from E2 until the next instruction's src0 arrives at E4. Each slice sends bits [35:0] of its pixel's coordinates in the cycle after E2 and bits [71:36] in the cycle after E3. ``u_tex_edge`` registers the first beat and pushes the whole 288-bit request into the request buffer with the second, so the request reaches the output register at E4 at the earliest. Request buffer space is counted at issue, so a low ``tx_req_ready`` holds issue and loses nothing. The buffer has three entries and a credit returns in the cycle after its request is taken, which carries one request every two cycles without a stall.

A return passes three stages, and each holds one return.

.. list-table:: Texture return stages
   :header-rows: 1

   * - stage
     - data
     - moves on
   * - port register
     - 256 FP16 bits in ``u_tex_edge``, the tag in ``u_tex_path``
     - after it has sent x and y of every pixel, with z and w, when the assembled stage is empty or moves in the same cycle
   * - assembled
     - 64 FP16 bits in each slice, the tag and its quad table lookup
     - when the held stage is empty or is granted a write slot
   * - held
     - 96 FP24 bits in each slice, slot, destination and write mask
     - when it is granted a write slot

The conversion lies between the assembled and held registers of the slice, so no long wire leads into it. A return taken at edge T is held at T+3 at the earliest. It spends at least two cycles in the port register, so a return is taken at most every other cycle, and ``tx_ret_ready`` is raised only when the port register will be free at the next edge. A return whose slot does not wait for it moves through the stages like any other and is dropped as it would enter the held stage.

The return of the quad at the head of the resequencing queue ends its texture pass. When no other quad is eligible and the write-back queue is empty, that quad's next instruction sends beat 0 on ``pa_op`` at most 18 cycles after the edge at which the return is taken, whatever its slot.

Export order
~~~~~~~~~~~~

An export reads one register, converts it to FP16 and sends it with the quad header. Quads leave in arrival order, and the table slot is freed when the export issues. Export buffer space is counted at issue like the texture requests.

Because quads are allocated and exported in arrival order, their headers wait in a first-in first-out queue of 128 entries (``u_quad_header_queue``) beside quad input and export on the west edge. Quad input writes the header at the tail pointer as it allocates the slot, and the export reads the head through a multiplexer tree on the head pointer bits and moves the head at its issue edge. Each 32-bit entry has its own clock gate, because a gate shared by several entries would need a hold multiplexer on every bit. The table holds at most 128 quads, so the queue never overflows and needs no count. The table frees the slot one edge after the export's issue edge and offers it for allocation already in the cycle between. The header has left the queue at the issue edge, so a new quad in the same slot never meets the old header. A reset clears both pointers with the table, and a change of R waits until the table is empty, when the pointers are equal.

The instruction before an export carries the export-next bit, which is recorded in the quad table when it issues. A quad with the bit set stays out of the round robin until it heads the arrival list, so a younger quad waiting to export never blocks the pick. An export fetched for a quad that is not the oldest is dropped for that slot, and the quad then waits in the same way. A missing bit costs one issue slot and cannot deadlock the pick.

Registers per quad
~~~~~~~~~~~~~~~~~~

A new R is written to ``PIXEL_REGS`` and held pending. Quad input closes at the next quad boundary (``input_open`` low), and once the table is empty the block reports drained. Input stays closed until software writes ``PIXEL_RESUME``, which applies R and reopens input. Software loads the program for the new R in between, so no quad can run the old program with the new R. The register interface is given in Interface, Registers per quad.

Vertex issue
------------

The n threads are picked round robin, at most one instruction a cycle. Each thread keeps its next instruction in a prefetch register, which program RAM port 1 refills for one thread a cycle. A thread is picked one cycle before it issues, so the constant RAMs are read before the operand cycle.

.. list-table:: Vertex issue timing
   :header-rows: 1

   * - edge
     - stage
   * - F-1 (pick)
     - thread picked from its prefetch register, constant RAMs addressed
   * - F0 (issue)
     - replicated one-hot operand selects registered, constant registered at the south edge of the north band
   * - F1
     - three operands through the (28n):1 mux, registered in ``va_op_data``
   * - F2
     - vertex ALU input register
   * - F3
     - vertex ALU output register drives ``va_res_data``
   * - F4
     - result written into its temporary, and the same thread's next instruction issues and reads it

The vertex ALU has exactly two register stages (Interface, Vertex ALU). A thread can therefore be picked again four cycles after its last pick without waiting on its result, and the loop from issue to issue is four cycles. Four threads fill every cycle, n threads give n/4 of that, and at n = 5 one thread can load while four run.

The F1 read is the hardest path in the block. It runs in one cycle from the issue register to the registered north port through a mux over every thread's 28 registers. The select lines fan out to 384 x 28n mux inputs, so the issue register holds decoded selects in several copies, and the mux is built as a 28:1 stage in each thread followed by an n:1 stage.

Vertex fetch writes only input registers and ALU results write only temporaries, so the two write paths never meet. An export reads one register into ``vo_data``. Vertices leave whole and in load order because of an export token. The oldest loaded thread holds the token, a thread whose next instruction is an export is picked only while it holds it, and the token passes on at the export marked ``vo_last``. Output buffer space is counted at pick.

Host access to the RAMs
-----------------------

Host requests reach ``u_regs`` one at a time through the APB handshake. A program access uses program RAM port 0 in a cycle without pixel fetch, so it never waits for the pixel half. When a program write names the word that the vertex prefetch reads in the same cycle, the prefetch is retried in the next cycle (``vfetch_taken`` low), so every fetch after the write sees the new word.

Component c of constant k lies in RAM c/2 at word 2k + (c mod 2). A host read of a constant takes port 0 of that RAM for one cycle, and the vertex pick skips that cycle so that no constant read meets it. Constant writes go through the constant commit below. Program words are written only while nothing runs them (Interface, Address map).

Constant commit
~~~~~~~~~~~~~~~

Writes of x, y and z are held in ``u_vertex/u_vertex_const``, and a constant's RAM words are written only at the write of w (Interface, Constant commit). The hold buffer has an 8-bit index and three 32-bit components, each with a held flag. Each component and the index have a clock gate whose enable is the write that loads them. Where the write first commits another constant, they load only after that commit's second cycle. The held flags and the commit state have a reset, and the index and the components have none.

A commit writes RAM 0 and RAM 1 through port 0 in two consecutive cycles, x and z at word 2k first and y and w at word 2k+1 second, with each word's write enable taken from its held flag. The pick is qualified one cycle ahead, so ``u_vertex_const`` tells the sequencer one cycle early which cycles its host accesses take (``pick_block``). No pick falls in a commit cycle or in the cycle of a read, and x, y and z writes take no pick. A vertex instruction reads all four components of its constant at one pick edge, so it sees a constant whole from one side of a commit. A write to another constant while components are held commits those first, so no write is lost or applied to another constant. The commit lies behind the APB handshake in the ``clk`` domain and has no port, clock or crossing of its own.

Throughput
----------

Two figures measure the sustained workload of the testbench, each over a steady window, with a target of at least 95.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - window
   * - ``pixel_issue_pct``
     - quad instructions issued per two cycles, in percent
     - the cycles in which the quad table holds at least 32 quads whose input is complete
   * - ``vertex_issue_pct``
     - vertex instructions issued per cycle as a percentage of min(n,4)/4
     - the cycles in which every thread holds a loaded vertex

Both figures depend on the workload. The pixel figure is measured at R = 4 with a seven-instruction program that holds one texture instruction, with ALU results 2 to 10 cycles and texels 8 to 30 cycles after their requests. With fewer quads in flight (R = 16) or later texels, in-order resume lowers it. The vertex figure is measured with a program of 60 ALU instructions and its two exports last. Exports placed earlier wait for the export token and lower it. The measured figures are given in the run record of the workload bench run.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - domain
   * - ``clk``
     - 9.615 ns (104 MHz)
     - 50 ns
     - everything but the APB front end, all 15 RAMs
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 50 ns
     - APB slave and its half of the handshake

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - use
   * - ``func``
     - 0
     - 0
     - functional operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 20 MHz on both clocks

The only crossings between the domains are the APB handshake and the reset state of the ``clk`` domain as seen by the ``pclk`` side. Both pass through ``srf_sync``. The data that crosses with the handshake (the request's address, write data and direction, and the read data) is held stable until the other side has taken it, so it needs no synchronizer. The request registers have no reset, so a ``presetn`` alone cannot change a request that the ``clk`` side is about to capture.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. ``u_clk_reset`` synchronizes ``rst_n`` in both directions, and the domain reset it drives is launched from a ``clk`` flop. One cycle before the domain enters reset, ``ram_quiet`` drives every RAM chip select inactive, so no RAM sees its address or control pins change while it is selected. ``u_pclk_reset`` clears the ``pclk`` domain asynchronously and releases it through a synchronizer. When ``test_mode`` is high, both synchronizers are bypassed. The outcome of each reset alone, as seen at the ports, is given in Interface, Clocks and resets.

Wide data registers have no reset, and no unreset value reaches a valid or control output. A control register behind a clock gate would not see a reset that starts low and never falls, because the gate is closed in reset. The pick pointer and the issue stage's control bits are therefore held by enables on the free-running clock, and the resequencing pointers load their start value through their gates at the first edge after reset. The neighbours on ``clk`` are reset with ``rst_n``, and a result or return whose tag names nothing that waits for it is dropped and counted, so nothing from before a reset enters the new state.

The minimum lengths in Interface, Clocks and resets are derived as follows. The ``clk`` domain enters reset at the third or fourth rising edge after ``rst_n`` falls and leaves it at the third or fourth after ``rst_n`` rises. It is therefore held in reset for at least the low time of ``rst_n`` less one ``clk`` cycle. In that time the ``pclk`` side must see the reset through its synchronizer (three ``pclk`` cycles), end the access under way with an error (two ``pclk`` cycles), and the dropped request must reach the ``clk`` side through its synchronizer (three ``clk`` cycles). The low time must therefore be at least 4 ``clk`` cycles and 5 ``pclk`` cycles in sum.

.. list-table:: Minimum length of ``rst_n``
   :header-rows: 1

   * - mode
     - needed, 4 ``clk`` + 5 ``pclk``
     - specified, the longer of 16 ``clk`` and 8 ``pclk``
   * - ``func``
     - 138.5 ns
     - 160 ns
   * - ``shift``
     - 450 ns
     - 800 ns

The specified length covers the need for any ratio of the two periods. 8 ``pclk`` cycles cover it whenever the ``pclk`` period is at least 4/3 of the ``clk`` period, and 16 ``clk`` cycles whenever it is at most 2.4 times the ``clk`` period.

``presetn`` clears the ``pclk`` side at once, so its minimum of 4 ``pclk`` cycles (80 ns in ``func``) only covers the clearing of the request flag and a full pass through the release synchronizer. The ``clk`` side closes the handshake on its own, and the first access after the release waits for it.

Scan
~~~~

Scan is full, in 24 chains from ``scan_in[23:0]`` to ``scan_out[23:0]``. The scan flops are swapped in at the floorplan and the chains are stitched by location after global placement. The ``pclk`` flops form their own part of one chain, behind a lockup latch. No chain ends on a synchronizer's flop, so the chain that holds the ``pclk`` flops always ends in the APB bridge. RAM chip selects are held inactive while ``scan_en`` is high, so shifting never writes a RAM. With the estimate of about 30,300 flops at n = 4 (see `Outline and vertex threads`_), a chain holds about 1,260 flops and one load takes about 63 us at 20 MHz.

Clock gating
~~~~~~~~~~~~

Every register group of 16 bits or more that shares one load enable is clocked through ``srf_clock_gate``, which holds a ``sky130_fd_sc_hd__sdlclkp`` cell with its test enable on ``scan_en``. Groups follow the natural granularity of the design, such as the wide fields of one quad table entry, one quad header or one staging register group. The vertex file lies by bit, so the bits of one of its registers spread across the band, and its fetch, input and temporary registers have one gate for each group of eight bits, which keeps each gate among its registers and the branch under it short. With one gate for a whole register the branch took two buffer levels, the gate's clock arrived about 1.6 ns before the registers' mean, and the enables decoded from ``va_res_tag`` missed the stage margin after global routing by 2.9 ns (route-8).

Clock tree
~~~~~~~~~~

The ``clk`` tree is built from the ``clk`` pin by the tree builder, with the clock gates as branch points that it balances against the ungated branches. Its limits at the slow corner follow sign-off: 0.24 ns of slew at a register clock pin, which is sign-off's 150 ps at the typical corner scaled by the 1.60 that sign-off-6 measured between the two corners, a leaf aim of 0.19 ns, and 0.45 ns of skew, which keeps every port register inside sign-off's 0.5 ns about the mean. The ``pclk`` tree serves the APB front end alone.

The RAM clock pins are not sinks of the tree. Each of the 30 gets a chain of clock buffers of its own, fed from the ungated tree net within 600 um that needs the fewest buffers to bring the pin to the registers' mean arrival, and of those the nearest. A tap must be driven by a clock buffer or inverter of size 4 or more and feeds one chain, because chains on weak tree nets made the registers below them up to 0.29 ns late. A tap more than 100 um away gets a ``clkbuf_8`` at the tap, so the long wire never loads the tree, and a ``clkbuf_4`` stands beside the pin. ``clkbuf_2`` delay buffers are added ahead of it until the pin arrives within 0.1 ns of the registers' mean arrival. A tap may arrive at most 2.0 ns before that mean, which bounds a chain's length. Where no tap within reach meets that limit, it is dropped for that pin and the chain takes more delay buffers, rather than the tree stage stopping. The chain's arrival is planned with 0.4 ns for the buffer on the tap, 0.2 ns for each further buffer and 0.5 ns per mm of head wire, as the tree stage measured them at the slow corner. Hung on the nearest register leaf instead, as before, the pins of route-4 lay up to 1.1 mm from it, which gave those leaves 4 ns of slew and failed the minimum pulse width of the registers beside them.

After the tree is built, and again on the extracted route in the ECO, every clock pin over its slew target is mended by the next larger size of the clock buffer, inverter or clock gate that drives it, and of its own driver in turn where it is already the largest. The targets are 0.20 ns at the tree stage and 0.22 ns in the ECO, under the 0.24 ns above.

Floorplan
---------

The outline is a rectangle of 1.25:1, taller than it is wide, 2926.63 um wide and 3658.29 um high (10.706 mm2). The block target is an outline under 7 mm2, set by 55% starting utilization. No arrangement of the 15 RAMs inside that outline has the tracks that the data flow needs (see `Track budget`_), so the outline is set instead from measured wire demand, as the smallest 1.25:1 rectangle whose channels stay under 90% of their usable tracks. The demand was counted on the global route at 9.69 mm2 (outline-1), where the channels were already wide enough that the router did not detour through them, and the height follows from it while the width follows from the aspect ratio. The miss of the area target is listed as open, and the derivation and its runs are given in the run record of the outline. The derivation was made again once the north band's hot spot was gone: on route-12's global route the channels ran at 83% to 102% of their tracks, and the same rule gives 2909.30 x 3636.62 um (10.580 mm2). The pixel control region still overflows at the present outline (``runs/band.rst``), so the outline was not reduced by that 1.2%.

Signals use met1 to met4 and met5 carries the power grid. The RAMs block met1 to met4 over their whole outline, so every signal between regions runs in the channels, the column gaps and the strips.

RAM array
~~~~~~~~~

The twelve bank RAMs form four rows of three, one row a bank, in three columns. The two column gaps are 216 um wide, the east strip 60 um and the west strip takes the rest (373 um), so the array and the constant RAMs stand east and the pixel control region above the west of the array is wider. Above the bank rows, the constant row holds the two constant RAMs at its east end, 60 um apart. The west end of the constant row is the pixel control region, and the program RAM stands above it over the first column, with at least 30 um of rows above it for the buffers of its port 1 outputs, whose pins face the core's top edge. Bank 3's port 0 pins face the foot of the pixel control region, so a strip of 27.6 um there belongs to bank 3 and its slice.

.. list-table::
   :header-rows: 1

   * - row
     - RAMs
     - orientation
     - side facing south
   * - 0 (bottom)
     - bank 0
     - R0
     - port 0
   * - 1
     - bank 1
     - MX
     - port 1
   * - 2
     - bank 2
     - R0
     - port 0
   * - 3
     - bank 3
     - MX
     - port 1
   * - constant row
     - constant RAM 0, constant RAM 1
     - R0
     - port 0
   * - program RAM, above the pixel control region
     - program RAM
     - R0
     - port 0

The port 0 sides of banks 1 and 2 share the middle channel, and the port 1 sides of banks 0 and 1, and of banks 2 and 3, share the channels between them. The program RAM's port 0 (pixel fetch and host access) faces the sequencer below it, and its port 1 (vertex prefetch) faces the north band.

Regions
~~~~~~~

Each region holds the units that its data flows need, and global placement keeps each unit inside its region by a fence.

.. list-table:: Regions of the floorplan
   :header-rows: 1

   * - region
     - units
     - size
   * - pixel control, west end of the constant row
     - quad table, pixel sequencer, write arbiter, operand path, texture path, quad header queue, quad input and export control, registers and APB bridge
     - 1398 x 770 um, cells at 0.41 of the region
   * - north band, above the constant row and in the strip east of the program RAM
     - the vertex half
     - 710 um high, cells at 0.52 of its fence
   * - bank p, the half of each channel next to row p, with the strips and the column gaps along it, and for bank 3 the strip at the foot of the pixel control region
     - bank p's registers and slice (``u_bank_p``, ``u_slice_p``), including the west strip along its row, where its quad input and export pins are
     - channels of 122 to 253 um
   * - south half of the lowest channel
     - texture edge unit (``u_tex_edge``)
     - 
   * - keep-out, northeast corner
     - none
     - 250 x 250 um

The pixel control region is close to square, so the quad table's slot groups, the sequencer and the units that exchange slot numbers with them lie within about 1.4 mm of each other, and only registered selects, addresses and slot numbers leave it for the banks. The sequencer's fetch reaches program RAM port 0 across the region's top edge. The vertex file lies by bit under the vertex ALU pins, so each bit's read multiplexer stays beside its pins. No placement guide sets this. The pins are ordered by bit and spread over the band's whole width, and the gated clock nets of the register files have the weight of any other net, so that the placer does not pull the bits of one register together. A fence for each 32-bit component was tried and raised the overflow (``runs/band.rst``). The area west of the program RAM and the rows above it belong to no region. The keep-out holds no cell and no shape on met1 to met4.

Track budget
~~~~~~~~~~~~

Every signal between regions crosses a channel along its length or a RAM row through the strips and gaps. The counts below are the long wires of each data flow, taken from the port widths of the units after the changes of rows d to g, m and n of the Design review and the two-beat texture path. Usable tracks are those that the global route left after its layer adjustments when the channels were sized, with 0.45 of met1 kept back: 2.94 horizontal tracks per um of channel height on met1 and met3, and 2.39 vertical tracks per um of strip and gap width on met2 and met4. The channel heights stand on these figures. The global route now keeps 0.30 of met1 back (Flow release, Stage settings), which leaves 3.38 horizontal tracks per um.

.. list-table:: Long wires along each channel (worst cut)
   :header-rows: 1

   * - channel
     - sides that face it
     - wires
     - height at 90% of the tracks
   * - 0
     - bank 0 port 0, texture edge
     - about 265 (quad input 64, results 48, src2 48, export 64, address 15, selects 25) and the texture edge's own wiring
     - 100 um
   * - 1
     - banks 0 and 1 port 1
     - about 240 (src0 and src1 64, coordinates 36, address 11, selects 10, twice)
     - 91 um
   * - 2
     - banks 1 and 2 port 0
     - about 530
     - 200 um
   * - 3
     - banks 2 and 3 port 1
     - about 240
     - 91 um
   * - 4
     - bank 3 port 0, constant RAMs port 0
     - about 345 (bank 3 as channel 0, constant data and address 80)
     - 130 um

.. list-table:: Vertical wires across the middle of each bank row
   :header-rows: 1

   * - row
     - texture beats
     - selects and addresses from the pixel control
     - other (quad input and export beside the row, own address, clock and scan)
     - total
   * - 0
     - 240 (banks 1 to 3, and bank 0's coordinates)
     - 55
     - 130
     - about 425
   * - 1
     - 168
     - 110
     - 130
     - about 410
   * - 2
     - 104
     - 165
     - 130
     - about 400
   * - 3
     - 32
     - 220
     - 130
     - about 380

A line across a bank row at 7 mm2 meets only about 258 um of strips and gaps, 617 usable tracks, so the rows alone take two thirds of them before the cells of the strips and the detours of the global route. The channels need about 610 um of height in all from these counts, and the band and the pixel control region need about 1,290 um together, against the 811 um that five RAM rows leave in a 7 mm2 outline. The global route of the attempt at 7 mm2 measured more than these counts, because every channel cell adds its own local wiring, and the outline is set from the measured demand (run record of the outline). At the chosen outline the strips and gaps give 866 um, and the channels 852 um.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
   * - west
     - rasterizer (418), ROP (290), APB (85), clocks, resets and scan (54)
     - 847
   * - east
     - pixel ALU
     - 802
   * - south
     - texture unit
     - 574
   * - north
     - vertex ALU (536), vertex fetch (135), vertex output (135)
     - 806

On the east edge each bank's operand and result quarters sit at the mouths of its two channels. At the present channel heights the pins of four mouths stretch past them onto the east edge of the RAM row beside, and their wires reach the channel through the east strip. On the west edge each bank's quad input and export slices sit beside its row, the quad header, valid and ready pins beside the pixel control region, APB beside the program RAM, and the scan, clock, reset and test pins at the mouths of the four bank channels. On the south edge the texture slices sit where their banks' wires come down the strips. On the north edge, from the band's strip east of the program RAM to the keep-out, each bit's fetch input, three operands, result and output pins stand side by side, with the control pins of the three interfaces in the middle.

Power grid
~~~~~~~~~~

The grid has met1 rails, vertical met4 straps and horizontal met5 straps, and the RAMs' own met4 rings join the met5 straps above them. Because met5 is the top metal, the chip cannot feed the grid over its area. The grid is fed only at the ends of the met5 straps, which are block pins on the east and west edges, and the IR drop is judged from those pins.

Sizes and margins
-----------------

Port budgets
~~~~~~~~~~~~

An external budget B on an edge leaves 9.615 - 0.29 - B ns inside the block for the path between the port and its register.

.. list-table::
   :header-rows: 1

   * - edge
     - external budget
     - inside the block
   * - east (pixel ALU)
     - 3.4 ns
     - 5.9 ns
   * - north (vertex ALU, fetch and output)
     - 3.9 ns
     - 5.4 ns
   * - west (rasterizer and ROP)
     - 4.3 ns
     - 5.0 ns
   * - south (texture unit)
     - 5.0 ns
     - 4.3 ns
   * - APB, against ``pclk``
     - 10 ns
     - 9.7 ns
   * - scan ports in ``shift``
     - 40% of 50 ns
     - 29.7 ns

Channels and north band
~~~~~~~~~~~~~~~~~~~~~~~

Each channel's height is its own worst count of horizontal wires over 2.65 tracks per um, which is 90% of the 2.94 usable tracks of the Track budget and 78% of the 3.38 that the global route now leaves. The counts are those that the global route of band-1 measured at 10.706 mm2 (494, 394, 663, 322 and 309 wires from south to north, ``make channel-demand``), where the channels ran at 59% to 79% of their tracks. Heights are rounded up to the 6.9 um grid of the RAM edges, and the height that is left is shared evenly.

The pixel control region's height is set from its cell area at no more than 41% density, and the program RAM stands on its top edge with at least 30 um of rows above it. The north band's height is set from its own cell area at no more than 52% density inside its fence, together with the keep-out, the program RAM and the core that no fence holds beside and above the RAM, and is at least the height that the program RAM needs above the constant row. Repair, clock buffers and scan add about a quarter to a region's cells after the floorplan, and the band placed at 0.65 to 0.70 when it was planned at 0.50 over the core's width (route-8). At n = 3 the band holds about 0.61 mm2 of cells.

Outline and vertex threads
~~~~~~~~~~~~~~~~~~~~~~~~~~

The cell estimate at n = 4 is about 70,000 cells and 1.4 mm2 of cell area with scan flops, and each thread adds about 7,500 cells and 0.17 mm2. The outline at 55% is the RAM area plus the cell area over 0.55 plus the keep-out.

.. list-table:: Outline estimates
   :header-rows: 1

   * - n
     - cell area
     - outline
   * - 4
     - 1.40 mm2 (estimate)
     - 4.27 + 1.40 / 0.55 + 0.06 = 6.9 mm2
   * - 5
     - 1.57 mm2 (estimate)
     - 4.27 + 1.57 / 0.55 + 0.06 = 7.2 mm2

Each macro takes 0.2845 mm2 against the 0.25 mm2 allowed for it in the block targets, so the planned 85,000 cells (about 20 um2 each) would need 7.4 mm2 at 55% and the cell count and the area limit cannot both be met. ``VERTEX_THREADS`` is set at the trial synthesis and placement in this order of precedence:

1. the outline at 55% utilization stays under 7 mm2,
2. the north band and the channels route,
3. the cell count is the nearest to 85,000 within 1 to 5 threads.

The planned cell count is then corrected to the measured one, and no logic is added to reach a size.

The first synthesis at n = 4 (run synth-1) gave 87,791 cells, and its placement (run place-1) needed 7.04 mm2 at 55% once every flop was a scan flop, over the limit, so rule 1 set n = 3. At n = 3 the synthesized netlist has 78,524 cells (run synth-2, after the timing fixes of the pixel issue stage), which is the corrected planned count, and the outline is 2328.52 x 2913.12 um (6.783 mm2) at 54.8% starting utilization (run place-2). That outline did not route with any arrangement of the RAMs (see `Track budget`_), and the outline of the block is now set from the measured wire demand (see `Floorplan`_), where the cells start at about 20% of the free area. Each thread costs about 10,600 cells, against the plan's 7,500. Three threads give the vertex ALU three instructions in every four cycles.

.. list-table:: Flop estimate at n = 4
   :header-rows: 1

   * - group
     - flops
   * - vertex registers
     - 14,300
   * - quad table
     - 6,400
   * - pixel staging
     - 6,000
   * - write-back queue
     - 1,600
   * - other
     - 2,000

Timing margins
~~~~~~~~~~~~~~

Timing is closed at ss_100C_1v60 with 5% OCV, a setup uncertainty of 0.29 ns and a hold uncertainty of 0.05 ns. Data slew is held to 1.0 ns in both modes, about a tenth of the period, where the library allows 1.5 ns; on one layout that took 3,483 more buffers at placement (route-13 against route-12). The RAM address, mask, data and select inputs are held to 0.5 ns in both modes, because the RAM view is characterised for input slews up to 0.04 ns only. The limit is set in the run-time RAM view, which the flow and sign-off both read, since the timer takes no slew limit on a macro's pin from the constraints. Each stage of the flow must leave the setup margin below. The measured slack at each stage is given in the run record of that stage.

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - at 9.615 ns
   * - after placement
     - 12%
     - 1.15 ns
   * - after clock tree
     - 8%
     - 0.77 ns
   * - after global route
     - 5%
     - 0.48 ns
   * - sign-off
     - 0
     - 0

Only a typical Liberty view of the RAM exists, so every slack that ends at or starts from a RAM pin is an estimate. The RAM read data arrives about 5.4 ns into the cycle at the slow corner (estimate, typical model with a derate), and is registered with little logic before it.

Hold
~~~~

Hold is repaired in the ECO stage at the fast corner on the extraction, to 0.01 ns. Before that stage 24 endpoints are under that target on route-21 (13 of them negative) and 8 on release 1.2's layout, almost all input ports (``tx_ret_data``, ``rq_data``, ``va_res_data``), yet the repair added 3,232 buffers on release 1.2's layout and 3,725 on route-21, because it also pads endpoints that meet hold narrowly, up to about 0.16 ns of slack. The padded endpoints fall into these classes (route-21, fast corner, on the tool's own extraction, ``flow/hold_classes.tcl``):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints padded
     - buffers
     - median slack before the ECO
   * - scan data input, from the previous flop of the chain
     - 1,959
     - 2,467
     - 0.110 ns
   * - output ports
     - 421
     - 759
     - 0.130 ns
   * - register to register
     - 221
     - 182
     - 0.129 ns
   * - input ports
     - 133
     - 190
     - 24 of them failing
   * - RAM pin at either end
     - 36
     - 36
     -
   * - shared by several classes
     -
     - 91
     -

Scan is the largest class. A shift path's data delay is one clock-to-output, about 0.23 ns at the fast corner, and the real skew between two flops of a chain is small (median 0.019 ns), but the 5% early and late derates apply to the part of the clock path that the two flops do not share. Stitched by location before the tree existed, about two thirds of the links joined flops on different leaves, and every padded scan endpoint had 0.5 ns or more of unshared clock path, while no link within one leaf was padded. Ordering each chain's ``clk`` part again by leaf after the tree was tried: on a trial of route-21 it left 5,613 of 32,201 links across leaves instead of 20,789 and cut the scan class from 2,467 buffers to 930, but on the release's RC table the leaf-ordered chains raised the global route's overflow from 1,617 to 6,011 gcell edges and lowered its worst setup slack from -0.058 to -0.937 ns (route-27 against route-25), so it is not used.

The ECO's rounds also ended only when no clock pin was over its slew target, and a few pins on vertex file clock gates, already at the largest size, stay up to 4 ps over it, so the later rounds only padded hold again (893 buffers in rounds 2 to 8 on release 1.2). The ECO now ends after a round whose only fault is clock pins over the target when each of them is one that the round's own sizing could not mend and none is over the tree's 0.24 ns limit; sign-off judges their slew. The padding itself is left in place. With a negative hold margin the ECO added 27 buffers, and sign-off then failed hold at seven input ports by up to 0.031 ns, but that trial extracted with the tool's own extractor; with OpenROAD's extraction the input ports agree with sign-off within 12 ps, and a trial without padding on it was not run.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR drop limit is 3% of 1.8 V, 54 mV per rail. The project has one level, so the whole limit is the block's own. Each RAM is taken as 5 mW on top of its Liberty power. The estimated power at typical conditions is about 150 mW in the RAMs and 100 mW in logic, an estimate because it rests on the typical-only RAM model. The measured drop and power are given in the run record of the first routed run.

Extraction
~~~~~~~~~~

The routed layout is extracted by OpenROAD's extractor from a DEF of the database, one corner at a time, with the kit's rules of that corner (``max`` at ss, ``nom`` at tt, ``min`` at ff) and the via resistances of the technology LEF, as sign-off extracts it. The ECO stage repairs on this extraction, the final stage times with it, and the hand-off views and the correlation use it. The place-and-route tool's own extractor, used up to release 1.3, read the same wires with a median 17% more capacitance than OpenROAD's on short nets, and on the clock trunks from 11% under to 50% over it, and on release 1.2's layout the flow's worst setup slack came out at +0.449 ns against sign-off's +0.138 ns (extract-1). With the same extraction the flow's slack at every register, RAM pin and input port of that layout came within 17 ps of sign-off's, at ss for setup and at ff for hold.

Output ports are the exception in the place-and-route tool's timer. Their budgets are given against a reference register's clock pin (see `Port budgets`_), and that timer takes the register's early clock arrival with reconvergence credit where OpenROAD's, which sign-off uses, takes its late arrival, so at an output port it reads up to about 0.46 ns less setup slack and 0.04 to 0.17 ns less hold slack than sign-off. The placement, tree, global-route and ECO stages time with it, so they see output ports pessimistically, and the ECO pads output ports for hold that sign-off would not need. The final stage therefore times the final DEF with OpenROAD's timer, one process a corner (slow for setup, fast for hold), on the ECO's last extraction, and those figures are the flow's final slack, its final stage margin and its endpoint list (``reports/final_slack.txt``, ``reports/final_endpoints.tsv``); the place-and-route timer's own reading stays beside them (``reports/final_pnr_*``). ``make agreement`` compares the flow's final endpoint slacks with sign-off's after a sign-off run.

The final timing reads the parasitics before the constraints, as sign-off's timing does. The constraints measure the mean clock arrival as they are read and take the register nearest it as each port's reference, so read before the wires they chose other registers than sign-off: on route-32's layout 481 of the 1,000 worst setup endpoints, input ports and the clock-gate enables behind them, were 0.193 ns apart and the worst hold 0.058 ns (sign-off-14b). Read after them, every one of the 1,000 worst setup endpoints came within 0.0001 ns of sign-off's, and the worst setup and hold slack were equal. The ECO, the correlation and the hand-off views read the constraints after the parasitics too.

Correlation
~~~~~~~~~~~

The RC table of the flow release must keep the pre-route resistance and capacitance of each layer within 10% of the extraction above, and the estimated slack of the 1,000 worst endpoints within 3% of the period (0.29 ns) of the extracted slack. The measured correlation is given in the run record that sets the RC table.

Placement and the clock tree estimate wires from the RC table. Each layer's capacitance is scaled by the ratio of extracted to table capacitance that ``make correlation`` measured, last on route-22 against OpenROAD's extraction. The clock tree is built on the same table. On the new scaling it took more buffer levels for its slew aims than on the old one and came out 1.0 ns later (mean clock arrival 6.34 ns extracted on route-23 against 5.35 ns on route-22), while the old scaling had estimated the tree 5% under extraction. Building the tree on the old scaling of met3 and met4 alone gave 0.48 ns of skew and less setup slack after the tree and the global route (route-26), and was not kept. On route-32, whose placement repair keeps the sizes that it chose, the tree on the same table took 18 levels against route-29's 22, with a mean arrival of 4.97 ns at the tree stage against 6.17 ns and 5.12 ns extracted. The tree builder spends skew on timing within its 0.45 ns bound, and placement left it more slack (+1.329 against +0.862 ns); the share of each in the difference was not measured.

The global-route stage estimates wires from the kit's slow-corner extraction rules, since the table priced nets inside one or two gcells at whole gcells (up to 1.6 times their extracted capacitance) and clock trunks by their guides' layers. The tool's estimator foretells its own extractor, not OpenROAD's, and prices short, many-pin nets on met1 and met2 up to 22% above OpenROAD's extraction. A copy of the rules scaled per layer to OpenROAD's extraction was tried (corr-3 in ``runs/correlation.rst``). On route-22 it took the endpoints within 0.288 ns from 91.5% to 96.5%, but with the release's table it read the global route's worst setup slack at -0.058 ns against +0.159 ns without it, on a long input port path, and no final layout was built with it, so it is not used. The global router lays clock trunks on met3 and met4 only, where the detailed router puts them, and the constraints are read again on the estimated wires, so that port budgets count from the register nearest the mean clock arrival with wires. The correlation reads the estimate the same way. On route-32, 19 of the 45 endpoints beyond 0.288 ns are output ports: the constraints pick the register nearest the mean arrival anew on each set of wires, so the estimate and the extraction can time a port against different registers, and the place-and-route timer's reconvergence credit against that register then differs by up to about 0.3 ns (0.452 against 0.159 ns at ``rop_data[251]``). The rules give one set of wires for both corners, so the fast corner is estimated at slow-corner wires until extraction, and the global-route stage repairs setup only.

ECO: constant commit
--------------------

Release 1.3 (commit d044fca) was built as an engineering change order that added the constant commit to release 1.2's routed database. The procedure below is release 1.3's history, and it is kept for later changes of function after routing (Flow release, Functional ECO). Release 1.3 is rebuilt from its own commit, where ``eco/const_commit`` holds a patch of the RTL, a patch of the testbench and the layout script, and ``make signoff`` rebuilds release 1.2's database from its unchanged sources before it applies the change. The present RTL and testbench contain the constant commit, so later layouts of the block come from the base flow.

The patched RTL was synthesized with release 1.2's script and settings. Because any RTL change lets synthesis restructure and size the whole netlist anew, the changed points were found by function: every register input, clock-gate pin, RAM input and output port of both netlists was simulated on the same 4,096 random patterns from matching register states, and the points whose values differed were rebuilt from the new netlist. The layout script copied their fan-in cones into release 1.2's final database and removed the gates that then drove nothing. New flops joined the ``clk`` part of the nearest scan chain, ahead of any lockup latch and never at its end. New clock gates and ungated flops took their clock from an ungated leaf net driven by a clkbuf_16 with 0.15 ns of clock-pin slew or less, through a clkbuf_16 tap buffer and clkbuf_8 leaves of up to 12 flops. New cells were placed and the changed nets routed while every start cell stayed locked and at its size, and port nets that the router re-laid got their release 1.2 wiring back.

The ECO had its own sign-off configuration with the same limits, a frozen table from release 1.2's final layout (ports, pin shapes, pin order and outline), and goals of no cell moved and of cells added, cells removed and nets routed again bounded from the synthesized size of the change. The project's own checks ran on its layout as on the base: the equivalence of its netlist with the patched RTL, the scan shift through all 24 chains, the four-state simulation, the floorplan and scan check, the final slack, and the views, whose abstract, pins and antenna figures had to equal release 1.2's. The testbench change taught the reference model the hold buffer and the commit, judged the four components of every constant read together, and added its cases inside the existing runs: each outcome of the Interface's table, resets of either domain in each cycle of a two-cycle and a four-cycle commit, and a sustained run that updates constants while vertex programs read them. Each step and its figures are given in the run record of the ECO.

Protocol models
---------------

Two Murphi models (``make model``) check the pixel half before its RTL. The lifecycle model follows the messages of a quad's life (issue, write-back, texture request, return in any order, resequenced resume, export and slot reuse) at the smallest size at which quads collide. The pipeline model follows the pixel issue pipeline cycle by cycle with its tables and checks the write-back queue bound. Both check ownership, data, order and deadlock. Their results and what each leaves out are given in the Protocol models document.
