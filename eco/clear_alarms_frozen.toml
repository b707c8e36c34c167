# Written by scripts/frozen_except.py from the records of the ECO; do not edit
[frozen]
except = [
  "u_in_port.u_decoder.clear_alarms$_DFF_PN0_",
  "clock_pad_2_1316890",
  "_14334_",
  "_14338_",
  "_14342_",
  "_14344_",
  "_14350_",
  "_14351_",
  "_14352_",
  "_14353_",
  "_14355_",
  "_14356_",
  "_14357_",
  "_14358_",
  "_14359_",
  "_14361_",
  "_14362_",
  "_14363_",
  "_14365_",
  "_14369_",
  "_14374_",
  "_14376_",
  "_14377_",
  "_14378_",
  "_14379_",
  "_14381_",
  "_14382_",
  "_14383_",
  "_14384_",
  "_14386_",
  "_14387_",
  "_14388_",
  "_14389_",
  "_14391_",
  "_14392_",
  "_14393_",
  "_14398_",
  "_14400_",
  "_14401_",
  "_14402_",
  "_14403_",
  "_14405_",
  "_14406_",
  "_14407_",
  "_14408_",
  "_14410_",
  "_14411_",
  "_14412_",
  "_14413_",
  "_14415_",
  "_14418_",
  "_14419_",
  "_14423_",
  "_14425_",
  "_14426_",
  "_14427_",
  "_14428_",
  "_14430_",
  "_14431_",
  "_14432_",
  "_14433_",
  "_14435_",
  "_14436_",
  "_14437_",
  "_14438_",
  "_14440_",
  "_14441_",
  "_14442_",
  "_14443_",
  "_14445_",
  "_14446_",
  "_14447_",
  "_14448_",
  "_14449_",
  "_14450_",
  "_14452_",
  "_14453_",
  "_14454_",
  "_14455_",
  "_14456_",
  "_14457_",
  "_14460_",
  "_14463_",
  "_14464_",
  "_14465_",
  "_14466_",
  "_14468_",
  "_14469_",
  "_14470_",
  "_14471_",
  "_14472_",
  "_14473_",
  "_14474_",
  "_14475_",
  "_14476_",
  "_14477_",
  "_14478_",
  "_14479_",
  "_14480_",
  "_14481_",
  "_14482_",
  "_14483_",
  "_14484_",
  "_14485_",
  "_14486_",
  "_14487_",
  "_14489_",
  "_14490_",
  "_14491_",
  "_14492_",
  "_14493_",
  "_14494_",
  "_14495_",
  "_14496_",
  "_14497_",
  "_14498_",
  "_14500_",
  "_14501_",
  "_14502_",
  "_14503_",
  "_14504_",
  "_14505_",
  "_14506_",
  "_14507_",
  "_14508_",
  "_14509_",
  "_14510_",
  "_14511_",
  "_14512_",
  "_14513_",
  "_14515_",
  "_14518_",
  "_14519_",
  "_14520_",
  "_14521_",
  "_14522_",
  "_14523_",
  "_14525_",
  "_14526_",
  "_14527_",
  "_14528_",
  "_14529_",
  "_14530_",
  "_14531_",
  "_14532_",
  "_14533_",
  "_14534_",
  "_14536_",
  "_14537_",
  "_14538_",
  "_14539_",
  "_14540_",
  "_14541_",
  "_14542_",
  "_14543_",
  "_14544_",
  "_14545_",
  "_14546_",
  "_14547_",
  "_14548_",
  "_14549_",
  "_14550_",
  "_14551_",
  "_14552_",
  "_14553_",
  "_14554_",
  "_14555_",
  "_14557_",
  "_14558_",
  "_14559_",
  "_14560_",
  "_14561_",
  "_14562_",
  "_14563_",
  "_14564_",
  "_14565_",
  "_14566_",
  "_14568_",
  "_14569_",
  "_15605_",
  "_15637_",
  "_15638_",
  "_15639_",
  "_15640_",
  "_15641_",
  "_15644_",
  "_15645_",
  "_15646_",
  "_15647_",
  "_15648_",
  "_15649_",
  "_15650_",
  "_15651_",
  "_15652_",
  "_15653_",
  "_15654_",
  "_15655_",
  "_15656_",
  "_15657_",
  "_15658_",
  "_16496_",
  "_16499_",
  "_16500_",
  "_16501_",
  "_16502_",
  "_16503_",
  "_16504_",
  "_16505_",
  "_16506_",
  "_16507_",
  "_16510_",
  "_16511_",
  "_16512_",
  "_16513_",
  "_16514_",
  "_16517_",
  "_16518_",
  "_16519_",
  "_16521_",
  "_16522_",
  "_16523_",
  "_16524_",
  "_16525_",
  "_16526_",
  "_16527_",
  "_16528_",
  "_16529_",
  "_16530_",
  "_16531_",
  "_16532_",
  "_16533_",
  "_16534_",
  "_16535_",
  "_16536_",
  "_16537_",
  "_16538_",
  "_16539_",
  "_16540_",
  "_16541_",
  "_16542_",
  "_16543_",
  "_16544_",
  "_16547_",
  "_16548_",
  "_16551_",
  "_16552_",
  "_16553_",
  "_16554_",
  "_16555_",
  "_16556_",
  "_16559_",
  "_16560_",
  "_16561_",
  "_16562_",
  "_16563_",
  "_16564_",
  "_16565_",
  "_16566_",
  "_16567_",
  "_16568_",
  "_16569_",
  "_16570_",
  "_16571_",
  "_16573_",
  "_16574_",
  "_16575_",
  "_16576_",
  "_16577_",
  "_16578_",
  "_16579_",
  "_16580_",
  "_16581_",
  "_16582_",
  "_16583_",
  "_16585_",
  "_16586_",
  "_16587_",
  "_16588_",
  "_16589_",
  "_16590_",
  "_16591_",
  "_16592_",
  "_16593_",
  "_16594_",
  "_16595_",
  "_16596_",
  "_16597_",
  "_16598_",
  "_16599_",
  "_16600_",
  "_16601_",
  "_16602_",
  "_16603_",
  "_16604_",
  "_16605_",
  "_16606_",
  "_16607_",
  "_16608_",
  "_16609_",
  "_16610_",
  "_16612_",
  "_16613_",
  "_16614_",
  "_16615_",
  "_16617_",
  "_16618_",
  "_16619_",
  "_16620_",
  "_16621_",
  "_16622_",
  "_16623_",
  "_16624_",
  "_16625_",
  "_16626_",
  "_16644_",
  "_16645_",
  "_16646_",
  "_16647_",
  "_16648_",
  "_16649_",
  "_16650_",
  "_16651_",
  "_16652_",
  "_16653_",
  "_16654_",
  "_16655_",
  "_16656_",
  "_16657_",
  "_16658_",
  "_16660_",
  "_16661_",
  "_16662_",
  "_18422_",
  "_18423_",
  "_18424_",
  "_18425_",
  "_18426_",
  "_18427_",
  "_18428_",
  "_18429_",
  "_18430_",
  "_18431_",
  "_18432_",
  "_18433_",
  "_18434_",
  "_18435_",
  "_19308_",
  "_19309_",
  "_19310_",
  "_19311_",
  "_19312_",
  "_19314_",
  "_19315_",
  "_19316_",
  "_19317_",
  "_19318_",
  "_19319_",
  "_19320_",
  "_19322_",
  "_19323_",
  "_19324_",
  "_19325_",
  "_19326_",
  "_19327_",
  "_19328_",
  "_19329_",
  "_19330_",
  "_19331_",
  "_19332_",
  "_19334_",
  "_19335_",
  "_19336_",
  "_19337_",
  "_19338_",
  "_19339_",
  "_19340_",
  "_19341_",
  "_19342_",
  "_19343_",
  "_19344_",
  "_19345_",
  "_19346_",
  "_19347_",
  "_19348_",
  "_19349_",
  "_19350_",
  "_19351_",
  "_19352_",
  "_19353_",
  "_19354_",
  "_19355_",
  "_19356_",
  "_19357_",
  "_19360_",
  "_19361_",
  "_19362_",
  "_19363_",
  "_19364_",
  "_19365_",
  "_19366_",
  "_19367_",
  "_19368_",
  "_19369_",
  "_19370_",
  "_19371_",
  "_19372_",
  "_19373_",
  "_19374_",
  "_19375_",
  "_19376_",
  "_19378_",
  "_19379_",
  "_19380_",
  "_19381_",
  "_19382_",
  "_19383_",
  "_19384_",
  "_19385_",
  "_19387_",
  "_19388_",
  "_19389_",
  "_19390_",
  "_19391_",
  "_19392_",
  "_19393_",
  "_19394_",
  "_19395_",
  "_19396_",
  "_19397_",
  "_19398_",
  "_19399_",
  "_19400_",
  "_19401_",
  "_19402_",
  "_19403_",
  "_19404_",
  "_19405_",
  "_19406_",
  "_19408_",
  "_19409_",
  "_19410_",
  "_19411_",
  "_19412_",
  "_19415_",
  "_19416_",
  "_19417_",
  "_19418_",
  "_19419_",
  "_19420_",
  "_19421_",
  "_19422_",
  "_19423_",
  "_19424_",
  "_19425_",
  "_19426_",
  "_19427_",
  "_19428_",
  "_19429_",
  "_19430_",
  "_19431_",
  "_19432_",
  "_19433_",
  "_19434_",
  "_19436_",
  "_19437_",
  "_19438_",
  "_19439_",
  "_19440_",
  "_19441_",
  "_19443_",
  "_19444_",
  "_19446_",
  "_19447_",
  "_19448_",
  "_19449_",
  "_19450_",
  "_19451_",
  "_19452_",
  "_19455_",
  "_19456_",
  "_19457_",
  "_19458_",
  "_19459_",
  "_19460_",
  "_19461_",
  "_19462_",
  "_19463_",
  "_19464_",
  "_19466_",
  "_19467_",
  "_19468_",
  "_19469_",
  "_19470_",
  "_19471_",
  "_19472_",
  "_19473_",
  "_19474_",
  "_19475_",
  "_19476_",
  "_19477_",
  "_19478_",
  "_19479_",
  "_19480_",
  "_19481_",
  "_19482_",
  "_19483_",
  "_19484_",
  "_19486_",
  "_19487_",
  "_19488_",
  "_19489_",
  "_19491_",
  "_19492_",
  "_19493_",
  "_19494_",
  "_19495_",
  "_19496_",
  "_19497_",
  "_19498_",
  "_19499_",
  "_19500_",
  "_19501_",
  "_19502_",
  "_19503_",
  "_19504_",
  "_19505_",
  "_19506_",
  "_19507_",
  "_19508_",
  "_19509_",
  "_19510_",
  "_19512_",
  "_19513_",
  "_19515_",
  "_19516_",
  "_19517_",
  "_19518_",
  "_19519_",
  "_19520_",
  "_19521_",
  "_19522_",
  "_19523_",
  "_19524_",
  "_19525_",
  "_19526_",
  "_19527_",
  "_19528_",
  "_19529_",
  "_19530_",
  "_19531_",
  "_19532_",
  "_19534_",
  "_19535_",
  "_19537_",
  "_19538_",
  "_19539_",
  "_19540_",
  "_19541_",
  "_19542_",
  "_19543_",
  "_19544_",
  "_19545_",
  "_19546_",
  "_19547_",
  "_19548_",
  "_19549_",
  "_19550_",
  "_19551_",
  "_19552_",
  "_19553_",
  "_19554_",
  "_19556_",
  "_19557_",
  "_19558_",
  "_19559_",
  "_19561_",
  "_19562_",
  "_19563_",
  "_19564_",
  "_19565_",
  "_19566_",
  "_19567_",
  "_19568_",
  "_19570_",
  "_19571_",
  "_19572_",
  "_19573_",
  "_19574_",
  "_19575_",
  "_19576_",
  "_19577_",
  "_19578_",
  "_19579_",
  "_19580_",
  "_19581_",
  "_19583_",
  "_19584_",
  "_19585_",
  "_19586_",
  "_19587_",
  "_19588_",
  "_19589_",
  "_19590_",
  "_19591_",
  "_19592_",
  "_19593_",
  "_19594_",
  "_19595_",
  "_19596_",
  "_19597_",
  "_19598_",
  "_19599_",
  "_19601_",
  "_19602_",
  "_19603_",
  "_19604_",
  "_19605_",
  "_19606_",
  "_19607_",
  "_19608_",
  "_19609_",
  "_19610_",
  "_19611_",
  "_19613_",
  "_19614_",
  "_19615_",
  "_19616_",
  "_19617_",
  "_19618_",
  "_19619_",
  "_19620_",
  "_19621_",
  "_19622_",
  "_19623_",
  "_19624_",
  "_19625_",
  "_19626_",
  "_19627_",
  "_19628_",
  "_19629_",
  "_19630_",
  "_19631_",
  "_19632_",
  "_19633_",
  "_19634_",
  "_19635_",
  "_19636_",
  "_19637_",
  "_19639_",
  "_19640_",
  "_19642_",
  "_19643_",
  "_19644_",
  "_19645_",
  "_19648_",
  "_19649_",
  "_19651_",
  "_19652_",
  "_19654_",
  "_19655_",
  "_19657_",
  "_19658_",
  "_19661_",
  "_19662_",
  "_19663_",
  "_19664_",
  "_19665_",
  "_19666_",
  "_19668_",
  "_19669_",
  "_19672_",
  "_19673_",
  "_19674_",
  "_19675_",
  "_19676_",
  "_19677_",
  "_19678_",
  "_19679_",
  "_19680_",
  "_19681_",
  "_19682_",
  "_19683_",
  "_19684_",
  "_19685_",
  "_19686_",
  "_19687_",
  "_19688_",
  "_19689_",
  "_19690_",
  "_19691_",
  "_19692_",
  "_19693_",
  "_19694_",
  "_19695_",
  "_19696_",
  "_19697_",
  "_19698_",
  "_19699_",
  "_19700_",
  "_19701_",
  "_19702_",
  "_19703_",
  "_19704_",
  "_19705_",
  "_19706_",
  "_19707_",
  "fanout13700",
  "fanout13701",
  "fanout13702",
  "fanout13703",
  "fanout13704",
  "fanout13705",
  "fanout13706",
  "fanout13707",
  "fanout13708",
  "fanout13709",
  "fanout13710",
  "fanout13711",
  "fanout13712",
  "fanout13713",
  "fanout13714",
  "fanout13715",
  "fanout13716",
  "fanout13717",
  "fanout13718",
  "fanout13719",
  "fanout13720",
  "fanout13721",
  "fanout13722",
  "fanout13723",
  "fanout13724",
  "fanout13725",
  "fanout13726",
  "fanout13727",
  "fanout13728",
  "fanout13729",
  "fanout13730",
  "fanout13731",
  "fanout13732",
  "fanout13733",
  "fanout13734",
  "fanout13735",
  "fanout13736",
  "fanout13737",
  "fanout13738",
  "fanout13739",
  "fanout13740",
  "fanout13741",
  "fanout13742",
  "fanout13743",
  "fanout13744",
  "fanout13745",
  "fanout13746",
  "fanout13747",
  "fanout13890",
  "fanout13891",
  "fanout13892",
  "fanout13893",
  "fanout13894",
  "fanout13895",
  "fanout13937",
  "fanout13938",
  "fanout13939",
  "fanout13940",
  "fanout13941",
  "fanout13942",
  "fanout14038",
  "fanout14039",
  "fanout14123",
  "fanout14124",
  "fanout14908",
  "fanout14909",
  "fanout14910",
  "fanout14911",
  "fanout14912",
  "fanout14913",
  "fanout14914",
  "fanout14915",
  "fanout14916",
  "fanout14917",
  "fanout14918",
  "fanout14919",
  "fanout14920",
  "fanout14921",
  "fanout14922",
  "fanout14923",
  "fanout14924",
  "fanout14925",
  "fanout14926",
  "fanout14927",
  "fanout14928",
  "fanout14929",
  "fanout15075",
  "fanout15076",
  "fanout15077",
  "fanout15078",
  "fanout15079",
  "fanout15080",
  "fanout15081",
  "fanout15082",
  "fanout15083",
  "fanout15084",
  "fanout15085",
  "fanout15086",
  "fanout15087",
  "fanout15088",
  "fanout15089",
  "fanout15090",
  "fanout15091",
  "fanout15092",
  "fanout15093",
  "fanout15094",
  "fanout15095",
  "fanout15096",
  "wire13749",
  "wire14935",
]
