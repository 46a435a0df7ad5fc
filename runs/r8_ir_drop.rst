==========================================
R8: Static IR Drop, Flow and Sign-off
==========================================

.. sectnum::

Power Grid: the Two IR Figures
==============================

Release 1.0 carries two static drop figures for the same grid and the same database. The finish stage's own analysis of R7 (``6_report.log``) gave 4.36% on VDD and 4.94% on VSS at SS, and sign-off's ``ir`` check of R7 gave 1.32% on VDD and 1.60% on VSS. The specification (section Clock and Power) limits static drop to 3% of each rail at full load with 1.5 mW for each SRAM. R8 traced the difference on R7's database ``7_eco`` by changing the flow's settings into sign-off's one at a time. The difference comes from the load that each analysis puts on the grid, almost entirely from the activity. The grid and its feed points are the same in both, and the resistances differ only on M8 and M9, by too little to matter.

The finish stage printed the following lines (``6_report.log`` of R7).

::

  Net              : VDD
  Corner           : slow
  Total power      : 2.07e-01 W
  Supply voltage   : 6.30e-01 V
  Worstcase IR drop: 2.74e-02 V
  Percentage drop  : 4.36 %
  Net              : VSS
  Worstcase IR drop: 3.11e-02 V
  Percentage drop  : 4.94 %

Sign-off's ``report.json`` of R7 holds these items of the ``ir`` check.

::

  drop/VDD  1.3176 % (at most 3), 9.22 mV at csu_bank_gate_86712 (174.069, 33.75)
  drop/VSS  1.6006 % (at most 3), 11.2 mV at csu_bank_gate_82020 (100.359, 34.02)
  note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9

Settings of the Two Analyses
----------------------------

The finish stage runs ``analyze_power_grid`` in the session that also times the design, with the slow and fast Liberty loaded and no activity set. Sign-off computes the power of every instance in a session of its own and hands the figures to a solver session that loads no Liberty. The following table gives what each analysis reads, from the finish stage's script and log and from sign-off's ``power/power.tcl``, ``ir/VDD.tcl`` and ``ir/VSS.tcl`` of R7.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Setting
     - Finish stage
     - Sign-off
   * - activity
     - the timer's default, none set
     - the sustained workload on the final netlist, 100% of 330,457 pins
   * - bank power
     - the kit's view, 1.345 pJ per clock edge on both clock pins, 6.2 mW a bank
     - a copy of the view without internal power, with 1.5 mW added (1.63 mW a bank)
   * - corner and supply
     - SS, 0.63 V, 100 C
     - TT, 0.70 V, 25 C
   * - sheet resistance of M8 and M9
     - 0.336 and 0.356 ohm per square, the extraction rules' values set by ``flow/rc.tcl``
     - 0.401 ohm per square for both, the value of M7
   * - other layers and vias
     - the platform's values (M7 0.401 ohm per square, V8 6.3 ohm per cut)
     - the same
   * - feed points
     - the nine M9 pin straps of each net, held at the supply along their length
     - the same nine shapes per net, as sources
   * - database
     - ``6_final`` (the ECO stage later swapped 34 cells)
     - ``7_eco``

The solver's default source type is BUMPS, but a net with block pins is fed over the pins' shapes whatever the type. On the flow's setting the types BUMPS, FULL and STRAPS gave the same 27.44 mV on VDD. Sign-off's source boxes in ``ir/VDD.tcl`` and ``ir/VSS.tcl`` are exactly the pin boxes of ``7_eco`` (VDD from x = 16.16 um, VSS from x = 5.36 um, 1.6 um wide, every 21.6 um, from y = 2.151 to 153.369 um), so the feed points are not a factor.

Steps
-----

Each step below keeps the steps before it and changes one setting from the finish stage's toward sign-off's. The first row reproduces the finish stage's figures on ``7_eco`` exactly, and the last reproduces sign-off's within 0.01 mV. Power is the total that the solver was given, and the worst pin is the one on VDD and then on VSS.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 9 9 9 9 18

   * - Step
     - Flow's setting
     - Sign-off's setting
     - Power (mW)
     - Banks (mW)
     - VDD drop
     - VSS drop
     - Worst pin
   * - flow
     - finish stage
     - n/a
     - 206.80
     - 49.67
     - 27.44 mV, 4.36%
     - 31.12 mV, 4.94%
     - transform unit (43.7, 129.3), east filler (188.8, 77.8)
   * - bank power
     - 6.2 mW a bank
     - 1.63 mW a bank
     - 170.16
     - 13.03
     - 27.22 mV, 4.32%
     - 30.93 mV, 4.91%
     - the same places
   * - activity
     - default
     - workload
     - 40.63
     - 13.03
     - 8.69 mV, 1.38%
     - 10.34 mV, 1.64%
     - bank gates ``csu_bank_gate_86712`` (174.1, 33.8), ``csu_bank_gate_82020`` (100.4, 34.0)
   * - corner and supply
     - SS, 0.63 V
     - TT, 0.70 V
     - 45.94
     - 13.03
     - 9.13 mV, 1.30%
     - 11.12 mV, 1.59%
     - the same
   * - M8 and M9
     - 0.336, 0.356 ohm
     - 0.401 ohm
     - 45.94
     - 13.03
     - 9.21 mV, 1.32%
     - 11.20 mV, 1.60%
     - the same
   * - sign-off (R7)
     -
     -
     - 46.03
     - 13.09
     - 9.22 mV, 1.32%
     - 11.20 mV, 1.60%
     - the same

Cause
-----

The activity accounts for the difference. With no activity set, the timer assumes a default toggle rate at the inputs and propagates it through the logic, and the arithmetic of the front end and the lanes then switches far more than in the sustained workload. The standard cells draw 157.1 mW at SS in that state, against 27.6 mW with the workload's activity. The worst VDD pin of the flow's figure lies in the transform unit at the west edge, where the drop falls from 27.4 mV to 1.5 mV once the workload's activity is set.

The flow's figure counts each bank at about 4 times the specification's 1.5 mW, because the kit's placeholder energy is 1.345 pJ on every edge of both clock pins. Replacing it lowers the drop at the bank pins from 22.6 mV to 9.9 mV on VDD, but the worst pin stays in the transform unit, so the worst figure hardly moves. From SS to TT the power rises by 13% and the supply by 11%, so the percentage moves by less than 0.1 point. Sign-off's higher M8 and M9 resistance adds 0.08 mV, because the M9 straps are the feed points and M8 carries current only over the few microns from an M9 strap to the next M7 strap.

Reading Against the Limit
-------------------------

The 3% limit is read against sign-off's figures, 1.32% on VDD and 1.60% on VSS. The specification counts 1.5 mW for each SRAM, which sign-off does and the finish stage does not. It asks for the drop at full load, which is the sustained workload of the testbench, the run that gives the activity for power (the specification, section Test). The timer's default activity is no load of this design, and it makes the standard cells draw 5.7 times the workload's power. The corner does not change the verdict: at SS and 0.63 V with the specification's load (the activity row) the drop is 1.38% on VDD and 1.64% on VSS. The flow's higher figure is therefore not a reading of the grid against the specification, and no change of the grid follows from it. VSS at SS leaves the least margin, 1.36 points of the 3%.

Both analyses hold the M9 pins at the supply along their whole length, so the figure is the block's own share of the drop, from its pins. The chip grid's share adds to it, as the Charge Spreader Integration Notes, section Power, give.

Method and Commands
-------------------

``scripts/ir_power.tcl`` writes the power of every instance at one corner, once with the timer's default activity and once with the workload's. It reads the activity table that sign-off's workload run wrote (``activity/activity.tcl``) as data, and fails when the table covers less than 95% of the pins. ``scripts/ir_drop.tcl`` then sets each instance's power from those tables in a session without Liberty, with each bank either at its table figure or at its switching and leakage plus 1.5 mW, and runs the solver on both nets. Two traits of the solver shaped this. With Liberty loaded, a power set on an instance is added to the timer's power of that instance, although the solver's printed total counts it in its place. In a trial session, 6.2 mW set on each bank over the kit's view raised the drop at the bank pins from 22.6 to 39.8 mV. The solver also keeps the first supply voltage set on a net, so each corner gets a session of its own, and the drop script fails when the pin nearest a feed point is further from the supply than half the worst drop.

The sessions ran as follows, from the checkout of R8 with ``$R7`` the checkout of run R7. ``IR_OUT`` named a scratch folder for the tables and voltage files, which were not kept.

::

  export IR_ODB=$R7/build/flow/results/asap7/csu/main/7_eco.odb
  export IR_SPEF=$R7/build/flow/results/asap7/csu/main/7_eco.spef
  export IR_SDC=$R7/build/flow/results/asap7/csu/main/7_eco.sdc
  export IR_ACTIVITY=$R7/build/signoff/full/activity/activity.tcl
  IR_CORNER=SS scripts/openroad_measure.sh scripts/ir_power.tcl
  IR_CORNER=TT scripts/openroad_measure.sh scripts/ir_power.tcl
  IR_CORNER=SS scripts/openroad_measure.sh scripts/ir_drop.tcl
  IR_CORNER=TT scripts/openroad_measure.sh scripts/ir_drop.tcl
  IR_CORNER=SS IR_STEPS=flow IR_SOURCE_TYPE=FULL scripts/openroad_measure.sh scripts/ir_drop.tcl
  IR_CORNER=SS IR_STEPS=flow IR_SOURCE_TYPE=STRAPS scripts/openroad_measure.sh scripts/ir_drop.tcl

The power sessions took about 6 min each and annotated 330,861 of 330,861 pins. The drop sessions took 6 min 34 s (SS, three steps) and 5 min 18 s (TT, two steps) at under 2 GB, on four threads. Each script ended with its PASS line, which says that every figure was measured and judges no limit. Both scripts failed with FAIL, as they must, when the activity table or the power tables were missing. A copy of the drop script that ran the activity and corner steps in one session failed on the supply check ("the least drop is 70.14 mV of 80.15 mV, so the solver's supply is not 0.70 V"), as it must.

Not Run and Open Points
-----------------------

* The feed points were not varied. Every figure assumes that the chip grid holds each M9 strap at the supply along its whole length. A chip grid that lands on the straps at a few points only would add drop along M9 inside the block, which no run has measured.
* The bank power is the specification's count on a placeholder view, so every drop figure here is an estimate, as sign-off's is.
* The finish stage still reports the flow's setting in every run. Its figure cannot be compared with the limit, and the flow is not changed here.
* The steps ran on ``7_eco``. The finish stage's figure came from ``6_final``, and the flow step reproduced it to the digit on ``7_eco``, so the 34 swapped cells do not change it.
